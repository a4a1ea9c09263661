# Physical design targets

PD_WORK ?= $(CURDIR)/build/pd

# Pin the thread count of the recorded runs
# Detailed routing differs with the thread count, so every run uses eight.
PD_ARGS ?= NUM_CORES=8
PD_CONFIG = $(CURDIR)/flow/config.mk
PD_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PD_CONFIG) WORK_HOME=$(PD_WORK) \
  $(if $(PD_VERILOG),VERILOG_FILES="$(PD_VERILOG)") $(if $(PD_SDC),SDC_FILE=$(PD_SDC)) $(PD_ARGS)
PD_RESULTS = $(PD_WORK)/results/ihp-sg13g2/anafi_lar/base

.PHONY: floorplan place groute route final check-floorplan check-floorplan-fails stages

# Stage inputs
# A stage is cleaned when the content of its inputs changes, since a fresh checkout gives every file a new date.
SYNTH_INPUTS = $(sort $(wildcard rtl/*.v)) constraints/anafi_lar.sdc flow/config.mk
FLOORPLAN_INPUTS = flow/outline.mk flow/pad.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_pads.tcl flow/scan.tcl \
                   flow/make_tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_finish.tcl flow/supplies.tcl
CTS_INPUTS = flow/cts.tcl flow/cts_post.tcl
ROUTE_INPUTS = flow/groute.tcl flow/antennas.tcl flow/macro_diodes.tcl

# Clean a stage whose inputs changed
define refresh_stage
	@mkdir -p $(PD_WORK)/stamps
	@sum=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" != "$$(cat $(PD_WORK)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "inputs of $(1) changed, cleaning it"; \
	  $(PD_FLOW) clean_$(1) >/dev/null; \
	  echo $$sum > $(PD_WORK)/stamps/$(1); \
	fi
endef

stages:
	$(call refresh_stage,synth,$(SYNTH_INPUTS))
	$(call refresh_stage,floorplan,$(FLOORPLAN_INPUTS))
	$(call refresh_stage,place,$(PLACE_INPUTS) $(FLOORPLAN_INPUTS))
	$(call refresh_stage,cts,$(CTS_INPUTS) $(PLACE_INPUTS) $(FLOORPLAN_INPUTS))
	$(call refresh_stage,route,$(ROUTE_INPUTS) $(CTS_INPUTS) $(PLACE_INPUTS) $(FLOORPLAN_INPUTS))

floorplan: stages
	$(PD_FLOW) floorplan

place: stages
	$(PD_FLOW) place

groute: stages
	$(PD_FLOW) grt

route: stages
	$(PD_FLOW) route

final: stages
	$(PD_FLOW) finish

.PHONY: check-floorplan-fails-utilization check-floorplan-fails-tm2 check-floorplan-final

# Hold the placed design to the floorplan
check-floorplan:
	PD_CONFIG=$(PD_CONFIG) CHECK_DB=$(PD_RESULTS)/3_place.odb CHECK_STAGE=placed \
	  openroad -exit -no_init -threads 4 $(CURDIR)/scripts/check_floorplan.tcl

# Hold the routed design to the floorplan and to the routed utilization
check-floorplan-final:
	PD_CONFIG=$(PD_CONFIG) CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_STAGE=routed \
	  openroad -exit -no_init -threads 4 $(CURDIR)/scripts/check_floorplan.tcl

# Plant one fault in the placed design in memory and expect the check to fail on the named item
# $(1) is the fault's variable and $(2) the item, and the log goes to build/check_floorplan.
define floorplan_fails
	@mkdir -p build/check_floorplan
	PD_CONFIG=$(PD_CONFIG) CHECK_DB=$(PD_RESULTS)/3_place.odb CHECK_STAGE=placed $(1)=1 \
	  openroad -exit -no_init -threads 4 $(CURDIR)/scripts/check_floorplan.tcl > build/check_floorplan/$(1).log; \
	  status=$$?; cat build/check_floorplan/$(1).log; \
	  test $$status -eq 1 && grep -Eq "^check_floorplan: failed items: (.*, )?$(2)(,|$$)" build/check_floorplan/$(1).log
endef

# Move one macro
check-floorplan-fails:
	$(call floorplan_fails,CHECK_MOVE_MACRO,column u_capture_ram_1)

# Shrink the core
check-floorplan-fails-utilization:
	$(call floorplan_fails,CHECK_SHRINK_CORE,utilization)

# Put a TopMetal2 line 2 um from a strap
check-floorplan-fails-tm2:
	$(call floorplan_fails,CHECK_CLOSE_STRAP,TM2\.bR)
