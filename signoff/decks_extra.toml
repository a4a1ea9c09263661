# ANAFI-LAR decks with the kit's extra rules

# Run once on a release's GDS with -D decks=extra and --only decks, since the extra rules take hours on one core.
[decks]
extra_rules = true
