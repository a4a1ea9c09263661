# ANAFI-LAR build

SIGNOFF_CONFIG = signoff/anafi_lar.toml
PLACED_DB = build/pd/results/ihp-sg13g2/anafi_lar/base/3_place.odb

.PHONY: ci bench early signoff scan-sim scan-sim-fails views eco layout clock-report clock-report-fails \
        four-state-sim four-state-sim-fails scan-sim-final

include flow/flow.mk

# Check the sources and the bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,goals --out build/signoff/bench

# Judge constraints on the placed design
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

$(PLACED_DB):
	$(MAKE) place

# Run what every landing must pass
ci: bench place early check-floorplan check-floorplan-fails

# Repair hold, slew and capacitance on the routed database
# The round works on a copy of the routed database in the flow variant eco, whose final report and layout
# sign-off reads. Each step reruns when the content of its inputs changes.
ECO_VARIANT ?= eco
ECO_RESULTS = $(PD_WORK)/results/ihp-sg13g2/anafi_lar/$(ECO_VARIANT)
ECO_INPUTS = flow/eco.tcl constraints/anafi_lar.sdc $(PD_RESULTS)/6_final.odb
LAYOUT_INPUTS = flow/finish.sh flow/fill.py flow/flatten_extras.py $(ECO_RESULTS)/6_1_merged.gds
eco: final
	@mkdir -p $(ECO_RESULTS) $(PD_WORK)/stamps
	@sum=$$(cat $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(PD_WORK)/stamps/$(ECO_VARIANT) 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/6_1_merged.gds ]; then \
	  echo "eco round is up to date"; \
	else \
	  rm -f $(PD_WORK)/stamps/$(ECO_VARIANT) $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(PD_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb && \
	  (echo "set anafi_mode func"; cat constraints/anafi_lar.sdc) > $(ECO_RESULTS)/6_0_routed.sdc && \
	  $(PD_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	    ECO_SPEF=$(PD_RESULTS)/6_final.spef ECO_HOLD_MARGIN=0.1 && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(PD_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(PD_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(PD_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
	  echo $$sum > $(PD_WORK)/stamps/$(ECO_VARIANT); \
	fi

# Seal and fill the layout
layout: eco
	@sum=$$(cat $(LAYOUT_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(PD_WORK)/stamps/layout_$(ECO_VARIANT) 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "layout is up to date"; \
	else \
	  rm -f $(PD_WORK)/stamps/layout_$(ECO_VARIANT) && \
	  flow/finish.sh anafi_lar $(ECO_RESULTS) && \
	  echo $$sum > $(PD_WORK)/stamps/layout_$(ECO_VARIANT); \
	fi

# Build everything and run the whole sign-off and the project's own checks
# The project's own checks run even when the sign-off command fails, and the target fails if either did.
signoff: layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan scan-sim-final four-state-sim four-state-sim-fails clock-report \
	  clock-report-fails || status=1; \
	exit $$status

# Shift through every chain of the final netlist and leave scan mode
scan-sim-final:
	python3 scripts/scan_shift_sim.py $(ECO_RESULTS)/6_final.odb --work build/scan_sim_final

# Check that no output is unknown after reset, in four states
four-state-sim:
	python3 scripts/four_state_sim.py $(ECO_RESULTS)/6_final.v --work build/four_state/final

# Leave ring_dout's register without reset and expect the simulation to find it unknown
four-state-sim-fails:
	python3 scripts/four_state_sim.py $(ECO_RESULTS)/6_final.v --work build/four_state/unreset --unreset ring_dout; \
	  test $$? -eq 1

# Hold the clock tree to its insertion and skew limits at both corners
CLOCK_ARGS = CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SDC=$(ECO_RESULTS)/6_final.sdc CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef
clock-report:
	for corner in slow fast; do \
	  $(CLOCK_ARGS) CLOCK_CORNER=$$corner openroad -exit -no_init scripts/clock_report.tcl || exit 1; \
	done

# Delay one register's clock and expect the report to fail
clock-report-fails:
	! $(CLOCK_ARGS) CLOCK_CORNER=slow CLOCK_BREAK=1 openroad -exit -no_init scripts/clock_report.tcl

# Shift through every chain and leave scan mode
scan-sim: $(PLACED_DB)
	python3 scripts/scan_shift_sim.py $(PLACED_DB) --work build/scan_sim

# Break one chain and expect the shift simulation to fail
scan-sim-fails: $(PLACED_DB)
	! python3 scripts/scan_shift_sim.py $(PLACED_DB) --work build/scan_sim_broken --break-chain 0

# Write the hand-off views, one corner a session
FINAL_DB = $(ECO_RESULTS)/6_final.odb
views: layout
	mkdir -p build/views
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=build/views VIEW_DB=$(FINAL_DB) \
	    openroad -exit -no_init -threads 4 scripts/write_views.tcl || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds build/views/anafi_lar.gds
