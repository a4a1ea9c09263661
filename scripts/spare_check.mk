# Spare cell check

SPARE_DB ?= build/pd/results/ihp-sg13g2/anafi_lar/eco/6_final.odb
SPARE_WORK = build/spare_check

.PHONY: spare-check spare-check-fails

# Hold the spares of the final database to their plan
spare-check:
	SPARE_DB=$(SPARE_DB) openroad -exit -no_init -threads 4 $(CURDIR)/scripts/spare_check.tcl

# Plant one fault in memory and expect the check to fail on the named item
# $(1) is the fault's variable, $(2) the item and $(3) an optional second item, and the log goes to build/spare_check.
define spare_fails
	@mkdir -p $(SPARE_WORK)
	SPARE_DB=$(SPARE_DB) $(1)=1 openroad -exit -no_init -threads 4 $(CURDIR)/scripts/spare_check.tcl > $(SPARE_WORK)/$(1).log; \
	  status=$$?; cat $(SPARE_WORK)/$(1).log; \
	  test $$status -eq 1 && grep -Eq "^spare_check: failed items: (.*, )?$(2)(,|$$)" $(SPARE_WORK)/$(1).log \
	  $(if $(3),&& grep -Eq "^spare_check: failed items: (.*, )?$(3)(,|$$)" $(SPARE_WORK)/$(1).log)
endef

# Remove one group, then cut one gate input from its tie
# The group removed is the one whose loss leaves a register furthest from the rest, so the distance fails too.
spare-check-fails:
	$(call spare_fails,SPARE_BREAK_GROUP,group count,register distance)
	$(call spare_fails,SPARE_BREAK_TIE,ties)
