# Release 1.2: clipped-gate flag as an ECO on release 1.1

ECO_WORK = build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_INPUTS = $(sort $(wildcard rtl/*.v tb/*)) $(ECO_PATCHES)
ECO_PD_WORK = $(CURDIR)/$(ECO_WORK)/pd
ECO_SYNTH_RESULTS = $(ECO_PD_WORK)/results/ihp-sg13g2/anafi_lar/base

.PHONY: eco-src eco-synth

# Apply the patches to a copy of the frozen sources
eco-src:
	@mkdir -p $(ECO_WORK)
	@sum=$$(cat $(ECO_SRC_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(ECO_WORK)/src.stamp 2>/dev/null)" ] && [ -d $(ECO_SRC) ]; then \
	  echo "patched sources are up to date"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_WORK)/src.stamp && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  echo $$sum > $(ECO_WORK)/src.stamp; \
	fi

# Synthesize the patched copy with the frozen settings
eco-synth: eco-src
	@mkdir -p $(ECO_PD_WORK)
	@sum=$$(cat $(ECO_SRC)/rtl/*.v constraints/anafi_lar.sdc flow/config.mk | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(ECO_WORK)/synth.stamp 2>/dev/null)" ] && [ -f $(ECO_SYNTH_RESULTS)/1_2_yosys.v ]; then \
	  echo "patched synthesis is up to date"; \
	else \
	  rm -f $(ECO_WORK)/synth.stamp && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PD_CONFIG) WORK_HOME=$(ECO_PD_WORK) $(PD_ARGS) \
	    VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.v | tr '\n' ' ')" clean_synth synth && \
	  echo $$sum > $(ECO_WORK)/synth.stamp; \
	fi

# Add the flag to release 1.1's final database
# The ECO works in the flow variant clipped, from a copy of the release's final database, and saves a database
# after each step. The release's layout is built first by the frozen targets.
CLIPPED_VARIANT = clipped
CLIPPED_RESULTS = $(PD_WORK)/results/ihp-sg13g2/anafi_lar/$(CLIPPED_VARIANT)
CLIPPED_INPUTS = flow/eco_clipped.tcl constraints/anafi_lar.sdc $(ECO_RESULTS)/6_final.odb
.PHONY: clipped clipped-layout
clipped: layout eco-synth
	@mkdir -p $(CLIPPED_RESULTS) $(PD_WORK)/stamps
	@sum=$$(cat $(CLIPPED_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(PD_WORK)/stamps/$(CLIPPED_VARIANT) 2>/dev/null)" ] && [ -f $(CLIPPED_RESULTS)/6_1_merged.gds ]; then \
	  echo "clipped-gate ECO is up to date"; \
	else \
	  rm -f $(PD_WORK)/stamps/$(CLIPPED_VARIANT) $(CLIPPED_RESULTS)/6_1_fill.odb && \
	  cp $(ECO_RESULTS)/6_final.odb $(CLIPPED_RESULTS)/7_0_start.odb && \
	  (echo "set anafi_mode func"; cat constraints/anafi_lar.sdc) > $(CLIPPED_RESULTS)/7_0_start.sdc && \
	  $(PD_FLOW) FLOW_VARIANT=$(CLIPPED_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_clipped.tcl RUN_LOG_NAME_STEM=7_clipped && \
	  test -f $(CLIPPED_RESULTS)/6_1_fill.odb && \
	  cp $(ECO_RESULTS)/6_final.sdc $(CLIPPED_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_RESULTS)/6_final.sdc $(CLIPPED_RESULTS)/6_final.sdc && \
	  $(PD_FLOW) FLOW_VARIANT=$(CLIPPED_VARIANT) do-6_report do-gds && \
	  echo $$sum > $(PD_WORK)/stamps/$(CLIPPED_VARIANT); \
	fi

# Seal and fill the ECO layout
clipped-layout: clipped
	@sum=$$(cat flow/finish.sh flow/fill.py flow/flatten_extras.py $(CLIPPED_RESULTS)/6_1_merged.gds | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(PD_WORK)/stamps/layout_$(CLIPPED_VARIANT) 2>/dev/null)" ] && [ -f $(CLIPPED_RESULTS)/6_final.gds ]; then \
	  echo "clipped-gate layout is up to date"; \
	else \
	  rm -f $(PD_WORK)/stamps/layout_$(CLIPPED_VARIANT) && \
	  flow/finish.sh anafi_lar $(CLIPPED_RESULTS) && \
	  echo $$sum > $(PD_WORK)/stamps/layout_$(CLIPPED_VARIANT); \
	fi

# Check that the rebuilt release 1.1 equals the released one
# The synthesized netlist's source attributes hold the checkout's path, so they are left out of its checksum.
.PHONY: release-check
release-check: layout
	@mkdir -p $(ECO_WORK)
	@{ sha256sum $(ECO_RESULTS)/6_final.def | sed 's|  .*|  final DEF|'; \
	  sha256sum $(ECO_RESULTS)/6_final.v | sed 's|  .*|  final netlist|'; \
	  grep -v 'src = ' $(PD_RESULTS)/1_2_yosys.v | sha256sum | sed 's|  .*|  synthesized netlist without source attributes|'; \
	} > $(ECO_WORK)/release_1_1.sha256
	@cat $(ECO_WORK)/release_1_1.sha256
	@if grep -v '^#' eco/release_1_1.sha256 | diff - $(ECO_WORK)/release_1_1.sha256; then \
	  echo "release-check: release 1.1 rebuilt unchanged"; \
	else \
	  echo "release-check: FAIL, the rebuilt release 1.1 differs from the released one"; exit 1; \
	fi

# Count the cells of the patch in the resynthesized netlist
.PHONY: eco-patch-cells
eco-patch-cells: eco-synth
	python3 scripts/patch_cells.py $(PD_RESULTS)/1_2_yosys.v $(ECO_SYNTH_RESULTS)/1_2_yosys.v

# Draw the ECO's cells over the release's, for runs/
.PHONY: eco-picture
eco-picture:
	@mkdir -p build/pictures
	PICTURE_DB=$(CLIPPED_RESULTS)/6_final.odb PICTURE_AREA="1020 1390 1600 1800" PICTURE_FILE=build/pictures/eco_cells.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco_picture.tcl < /dev/null
	python3 scripts/shrink_picture.py build/pictures/eco_cells.png runs/pictures/clipped-1_cells.png 2
