# ANAFI-LAR build

SIGNOFF_CONFIG = signoff/anafi_lar.toml
SIGNOFF_NAME = anafi_lar
PLACED_DB = build/pd/results/ihp-sg13g2/anafi_lar/base/3_place.odb

.PHONY: ci bench early signoff scan-sim scan-sim-fails views eco layout clock-report clock-report-fails \
        four-state-sim four-state-sim-fails scan-sim-final

include flow/flow.mk
include scripts/io_current.mk
include scripts/views.mk
include tb/bench.mk
include tb/handshake.mk
include scripts/spare_check.mk
include scripts/layout_checks.mk

# Check the sources and the bench
# The goals wait for the whole run, since the die-area goal needs the layout.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Judge constraints on the placed design
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

$(PLACED_DB):
	$(MAKE) place

# Run what every landing must pass
ci: bench bench-filters4 place early check-floorplan check-floorplan-fails check-floorplan-fails-utilization \
    check-floorplan-fails-tm2 pinout-check pinout-fails handshake-sim handshake-sim-fails handshake-sim-reply-fails handshake-sim-late-reset-fails

# Repair hold, slew and capacitance on the routed database
# The round works on a copy of the routed database in the flow variant eco, whose final report and layout
# sign-off reads. It times the routed database with sign-off's own parasitics, extracted by a partial run of the
# command, whose verdict is not read here. Each step reruns when the content of its inputs changes.
ECO_VARIANT ?= eco
ECO_RESULTS = $(PD_WORK)/results/ihp-sg13g2/anafi_lar/$(ECO_VARIANT)
ECO_INPUTS = flow/eco.tcl flow/extract_routes.tcl flow/macro_diodes.tcl constraints/anafi_lar.sdc $(PD_RESULTS)/6_final.odb
ECO_PARASITICS = build/signoff/eco_parasitics
# Hold margin of the round's repair, above sign-off's 0, since the round estimates the wires of the nets that it
# changes
ECO_HOLD_MARGIN = 0.1
LAYOUT_INPUTS = flow/finish.sh flow/fill.py flow/flatten_extras.py $(ECO_RESULTS)/6_1_merged.gds
eco: final
	@mkdir -p $(ECO_RESULTS) $(PD_WORK)/stamps
	@sum=$$( (cat $(ECO_INPUTS); echo "hold margin $(ECO_HOLD_MARGIN)") | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(PD_WORK)/stamps/$(ECO_VARIANT) 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/6_1_merged.gds ]; then \
	  echo "eco round is up to date"; \
	else \
	  rm -f $(PD_WORK)/stamps/$(ECO_VARIANT) $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(PD_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb && \
	  (echo "set anafi_mode func"; cat constraints/anafi_lar.sdc) > $(ECO_RESULTS)/6_0_routed.sdc && \
	  { signoff run $(SIGNOFF_CONFIG) --only parasitics,slack -D results=$(PD_RESULTS) --out $(ECO_PARASITICS) || true; } && \
	  test -f $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef && test -f $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef && \
	  $(PD_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	    ECO_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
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
OWN_CHECKS = check-floorplan check-floorplan-final check-floorplan-fails check-floorplan-fails-utilization \
  check-floorplan-fails-tm2 spare-check spare-check-fails scan-sim-final scan-sim-final-fails four-state-sim \
  four-state-sim-fails clock-report clock-report-fails clock-report-fails-scan clock-report-fails-parasitics \
  reset-band reset-band-fails pinout pinout-fails fill-coupling fill-coupling-fails io-current io-current-fails \
  bench-filters4-fails fill-timeout-fails pad-drc pad-drc-fails strict-antenna strict-antenna-fails
signoff: layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Shrink the final report's layout picture, for runs/
.PHONY: route-picture
route-picture:
	python3 scripts/shrink_picture.py $(PD_WORK)/reports/ihp-sg13g2/anafi_lar/$(ECO_VARIANT)/final_all.webp.png \
	  runs/pictures/route.png 2

# Draw the layout with the spare groups marked, for runs/
.PHONY: spare-picture
spare-picture:
	@mkdir -p build/pictures
	PICTURE_DB=$(ECO_RESULTS)/6_final.odb PICTURE_FILE=build/pictures/spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/spare_picture.tcl < /dev/null
	python3 scripts/shrink_picture.py build/pictures/spares.png runs/pictures/spares.png 2

# Stop the density fill after one second and expect the stage to fail with no filled layout
.PHONY: fill-timeout-fails
FILL_TIMEOUT_WORK = build/fill_timeout
fill-timeout-fails:
	@rm -rf $(FILL_TIMEOUT_WORK) && mkdir -p $(FILL_TIMEOUT_WORK)
	ln -s $(abspath $(ECO_RESULTS))/6_final.def $(abspath $(ECO_RESULTS))/6_1_merged.gds $(FILL_TIMEOUT_WORK)/
	FILL_TIMEOUT=1 flow/finish.sh anafi_lar $(FILL_TIMEOUT_WORK) > $(FILL_TIMEOUT_WORK)/finish.log 2>&1; \
	  status=$$?; tail -n 2 $(FILL_TIMEOUT_WORK)/finish.log; \
	  test $$status -eq 1 && test ! -e $(FILL_TIMEOUT_WORK)/6_3_filled.gds && \
	  grep -q "^ERROR: density fill stopped after 1 s (FILL_TIMEOUT)" $(FILL_TIMEOUT_WORK)/finish.log

# Time a hop to a spare group at the spare distance
.PHONY: spare-hop
spare-hop:
	HOP_WORK=build/spare_hop HOP_DISTANCE=250 openroad -exit -no_init scripts/spare_hop.tcl

# Shift through every chain of the final netlist and leave scan mode
scan-sim-final:
	python3 scripts/scan_shift_sim.py $(ECO_RESULTS)/6_final.odb --work build/scan_sim_final

# Check that no output is unknown after the reset of each mode, in four states
four-state-sim:
	python3 scripts/four_state_sim.py $(ECO_RESULTS)/6_final.v --work build/four_state/final

# Leave ring_dout's register without reset and expect every mode to find it unknown
four-state-sim-fails:
	python3 scripts/four_state_sim.py $(ECO_RESULTS)/6_final.v --work build/four_state/unreset --unreset ring_dout; \
	  test $$? -eq 1 || exit 1; \
	  for mode in func link bist scan; do \
	    grep -Eq "^$$mode UNKNOWN (.* )?ring_dout( |$$)" build/four_state/unreset/summary.txt || \
	      { echo "four-state-sim-fails: ring_dout not found unknown in mode $$mode"; exit 1; }; \
	  done

# Hold the clock tree to its insertion and skew limits in every mode at both corners
# Each mode and corner runs in a session of its own, with that mode's constraints, one corner loaded and the
# sign-off command's parasitics of that corner, so it follows a sign-off run of the same layout.
CLOCK_PARASITICS ?= build/signoff/anafi_lar/parasitics
CLOCK_ARGS = CLOCK_DB=$(ECO_RESULTS)/6_final.odb
CLOCK_SPEF_slow = CLOCK_SPEF=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef
CLOCK_MODES = func link bist scan
CLOCK_WORK = build/clock_report
clock-report:
	@mkdir -p $(CLOCK_WORK); rm -f $(CLOCK_WORK)/summary.txt; status=0; \
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; \
	  for mode in $(CLOCK_MODES); do \
	    $(CLOCK_ARGS) CLOCK_SPEF=$(CLOCK_PARASITICS)/$${pair#*:}.spef CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_SUMMARY=$(CLOCK_WORK)/summary.txt \
	      openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	cat $(CLOCK_WORK)/summary.txt; exit $$status

# Delay one register's clock and expect the report to fail
clock-report-fails:
	! $(CLOCK_ARGS) $(CLOCK_SPEF_slow) CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_BREAK=1 openroad -exit -no_init scripts/clock_report.tcl

# Read the parasitics of the routed database before the timing round and expect the report to refuse them
.PHONY: clock-report-fails-parasitics
clock-report-fails-parasitics:
	@mkdir -p $(CLOCK_WORK)
	{ $(CLOCK_ARGS) CLOCK_SPEF=$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef CLOCK_CORNER=slow CLOCK_MODE=func \
	    openroad -exit -no_init scripts/clock_report.tcl; echo $$? > $(CLOCK_WORK)/stale.status; } | tee $(CLOCK_WORK)/stale.log
	test "$$(cat $(CLOCK_WORK)/stale.status)" = 1 && \
	  grep "^FAIL func slow: cannot set up the mode, [0-9]* drivers are partly annotated" $(CLOCK_WORK)/stale.log

# Delay one ring register's clock and expect scan mode alone to fail, on that register
.PHONY: clock-report-fails-scan
clock-report-fails-scan:
	@mkdir -p $(CLOCK_WORK)
	for mode in func link bist; do \
	  $(CLOCK_ARGS) $(CLOCK_SPEF_slow) CLOCK_CORNER=slow CLOCK_MODE=$$mode CLOCK_BREAK_SCAN=1 \
	    openroad -exit -no_init scripts/clock_report.tcl || exit 1; \
	done
	{ $(CLOCK_ARGS) $(CLOCK_SPEF_slow) CLOCK_CORNER=slow CLOCK_MODE=scan CLOCK_BREAK_SCAN=1 openroad -exit -no_init scripts/clock_report.tcl; \
	  echo $$? > $(CLOCK_WORK)/break_scan.status; } | tee $(CLOCK_WORK)/break_scan.log
	test "$$(cat $(CLOCK_WORK)/break_scan.status)" = 1 && \
	  grep "^FAIL scan slow: .*behind the delay cells" $(CLOCK_WORK)/break_scan.log

# Hold the core reset release's band to the interface's 4 ns, at slow and fast on sign-off's parasitics
.PHONY: reset-band reset-band-fails
RESET_BAND_WORK = build/reset_band
RESET_BAND_ARGS = BAND_DB=$(ECO_RESULTS)/6_final.odb BAND_LIMIT=4.0
reset-band:
	@mkdir -p $(RESET_BAND_WORK); rm -f $(RESET_BAND_WORK)/summary.txt; status=0; \
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  $(RESET_BAND_ARGS) BAND_CORNER=$${pair%%:*} BAND_SPEF=$(CLOCK_PARASITICS)/$${pair#*:}.spef \
	    BAND_SUMMARY=$(RESET_BAND_WORK)/summary.txt openroad -exit -no_init scripts/reset_band.tcl || status=1; \
	done; \
	cat $(RESET_BAND_WORK)/summary.txt; exit $$status

# Make the data cells five times as slow and expect the band's late edge to fail at slow
# Release 2.1's release path is a register, one gate and a wire, so three times as slow took its late edge only
# to 3.528 ns, under the 4 ns.
reset-band-fails:
	@mkdir -p $(RESET_BAND_WORK)
	{ $(RESET_BAND_ARGS) BAND_CORNER=slow BAND_SPEF=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef BAND_BREAK=5.0 \
	    openroad -exit -no_init scripts/reset_band.tcl; echo $$? > $(RESET_BAND_WORK)/break.status; } \
	  | tee $(RESET_BAND_WORK)/break.log
	test "$$(cat $(RESET_BAND_WORK)/break.status)" = 1 && \
	  grep -q "^FAIL reset band slow: a ring_clk edge [0-9.]* ns after the release may be missed" $(RESET_BAND_WORK)/break.log

# Shift through every chain and leave scan mode
scan-sim: $(PLACED_DB)
	python3 scripts/scan_shift_sim.py $(PLACED_DB) --work build/scan_sim

# Break one chain and expect the shift simulation to fail
scan-sim-fails: $(PLACED_DB)
	! python3 scripts/scan_shift_sim.py $(PLACED_DB) --work build/scan_sim_broken --break-chain 0

# Break one chain of the final netlist and expect the shift simulation to fail
.PHONY: scan-sim-final-fails
scan-sim-final-fails:
	! python3 scripts/scan_shift_sim.py $(ECO_RESULTS)/6_final.odb --work build/scan_sim_final_broken --break-chain 0

# Write the pinout from the final database and hold it to the specification
.PHONY: pinout pinout-check pinout-fails
PINOUT_CSV = doc/pinout.csv
pinout:
	PINOUT_DB=$(ECO_RESULTS)/6_final.odb PINOUT_CSV=$(PINOUT_CSV) openroad -exit -no_init scripts/pinout.tcl
	python3 scripts/pinout_check.py $(PINOUT_CSV)

# Hold the committed pinout to the specification
pinout-check:
	python3 scripts/pinout_check.py $(PINOUT_CSV)

# Swap two pads and expect the check to fail on their order
pinout-fails:
	@mkdir -p build/pinout
	python3 scripts/pinout_check.py $(PINOUT_CSV) --swap 'adc_data[3]' 'adc_data[4]' > build/pinout/swapped.log; \
	  status=$$?; cat build/pinout/swapped.log; \
	  test $$status -eq 1 && grep -qF "FAIL west order: position 4 holds adc_data[4]" build/pinout/swapped.log

# Bound the timing effect of the metal fill on the final layout
# The fill goes into a copy of the final database as a grounded net, which is extracted and timed against the
# database without it. A rerun reuses every step whose inputs are unchanged.
.PHONY: fill-coupling fill-coupling-fails
FILL_PYTHON = $(or $(PYTHON_EXE),python3)
FILL_WORK = build/fill_coupling
SIGNOFF_REPORT ?= build/signoff/anafi_lar/report.json
FILL_ARGS = --gds $(ECO_RESULTS)/6_final.gds --odb $(ECO_RESULTS)/6_final.odb \
            --report $(SIGNOFF_REPORT) --work $(FILL_WORK) --jobs 4
fill-coupling:
	$(FILL_PYTHON) scripts/fill_coupling.py $(FILL_ARGS)

# Take +0.001 ns for every sign-off slack and expect the setup bound to fail
fill-coupling-fails:
	@mkdir -p $(FILL_WORK)
	$(FILL_PYTHON) scripts/fill_coupling.py $(FILL_ARGS) --signoff-slack 0.001 --summary fails_summary.txt \
	  > $(FILL_WORK)/fails.log; \
	  status=$$?; cat $(FILL_WORK)/fails.log; \
	  test $$status -eq 1 && grep -q "^FAIL fill coupling: setup func slow: sign-off +0.0010 ns" $(FILL_WORK)/fails.log
