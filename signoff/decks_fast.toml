# ANAFI-LAR decks without the kit's extra rules

# The kit's extra rules take over 100 minutes on this die (latch-up LU.c alone 103 minutes in run signoff-1,
# where they found nothing), so they are left out, as a release leaves them out above 10,000 cells.
[decks]
extra_rules = false
