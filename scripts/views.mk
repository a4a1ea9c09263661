# Hand-off views

.PHONY: views views-check views-check-fails
VIEW_DB ?= build/pd/results/ihp-sg13g2/anafi_lar/eco/6_final.odb
VIEW_GDS ?= $(dir $(VIEW_DB))6_final.gds
VIEW_PARASITICS ?= build/signoff/anafi_lar/parasitics
VIEWS_DIR ?= build/views
VIEWS_LOG ?= build/views_log
VIEWS_CHECK ?= build/views_check
VIEWS_TOLERANCE ?= 0.001
VIEW_MODES = func link bist scan
VIEW_SPEF_slow = slow_1p08V_125C
VIEW_SPEF_typical = typ_1p20V_25C
VIEW_SPEF_fast = fast_1p32V_m40C

# Write one model per mode and corner, four sessions at a time
# Each session loads one corner only, because with several corners loaded every model gets the slow corner's
# clock-to-output. The functional typical session also writes the netlist and LEF, so it goes first.
VIEW_JOBS = $(foreach corner,typical slow fast,$(foreach mode,$(VIEW_MODES),$(mode) $(corner) $(VIEW_SPEF_$(corner))))
VIEW_WRITE = log=$(VIEWS_LOG)/$$1_$$2.log; echo "views: writing $$1 $$2"; \
  VIEW_MODE=$$1 VIEW_CORNER=$$2 VIEW_DIR=$(VIEWS_DIR) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_PARASITICS)/$$3.spef \
    openroad -exit -no_init -threads 1 scripts/write_views.tcl > $$log 2>&1 \
  && echo "views: $$1 $$2 written" \
  || { tail -n 5 $$log; echo "FAIL views: $$1 $$2, see $$log"; exit 1; }
views:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG)
	rm -f $(VIEWS_DIR)/anafi_lar*.lib $(VIEWS_DIR)/anafi_lar*.spef $(VIEWS_DIR)/anafi_lar.v $(VIEWS_DIR)/anafi_lar.lef \
	  $(VIEWS_DIR)/anafi_lar.sdc $(VIEWS_DIR)/anafi_lar.gds
	printf '%s %s %s\n' $(VIEW_JOBS) | xargs -n 3 -P 4 sh -c '$(VIEW_WRITE)' views
	cp $(VIEW_GDS) $(VIEWS_DIR)/anafi_lar.gds
	ls -l $(VIEWS_DIR)

# Read the views back
# Every mode is timed at slow and fast on the netlist with the view's SPEF, and must give the slack of the same
# session on the final database with the sign-off command's SPEF within VIEWS_TOLERANCE (ns). The database
# session does not read the view, so a view SPEF of another corner shows as a slack difference.
VIEW_CHECK_JOBS = $(foreach corner,slow fast,$(foreach mode,$(VIEW_MODES),$(mode) $(corner) $(VIEW_SPEF_$(corner))))
VIEW_COMPARE = log=$(VIEW_CHECK_WORK)/$$1_$$2; echo "views-check: timing $$1 $$2"; \
  VIEW_CHECK=timing VIEW_SOURCE=database VIEW_MODE=$$1 VIEW_CORNER=$$2 VIEW_DIR=$(VIEW_CHECK_DIR) VIEW_DB=$(VIEW_DB) \
    VIEW_SPEF=$(VIEW_PARASITICS)/$$3.spef VIEW_RESULT=$$log.slack \
    openroad -exit -no_init -threads 1 scripts/read_views.tcl > $$log.database.log 2>&1 \
  || { tail -n 5 $$log.database.log; echo "FAIL views-check: database $$1 $$2, see $$log.database.log"; exit 1; }; \
  VIEW_CHECK=timing VIEW_SOURCE=netlist VIEW_MODE=$$1 VIEW_CORNER=$$2 VIEW_DIR=$(VIEW_CHECK_DIR) \
    VIEW_REFERENCE=$$log.slack VIEW_TOLERANCE=$(VIEWS_TOLERANCE) \
    sta -no_splash -threads 1 -exit scripts/read_views.tcl > $$log.netlist.log 2>&1; status=$$?; \
  grep -e "^FAIL" -e "^slack" -e "slack .*reference" $$log.netlist.log; \
  test $$status -eq 0 || { echo "FAIL views-check: netlist $$1 $$2, see $$log.netlist.log"; exit 1; }
views-check: VIEW_CHECK_DIR = $(VIEWS_DIR)
views-check: VIEW_CHECK_WORK = $(VIEWS_CHECK)
views-check:
	@mkdir -p $(VIEWS_CHECK)
	rm -f $(VIEWS_CHECK)/*.slack $(VIEWS_CHECK)/*.log
	status=0; \
	VIEW_CHECK=models VIEW_DIR=$(VIEWS_DIR) openroad -exit -no_init -threads 1 scripts/read_views.tcl \
	  > $(VIEWS_CHECK)/models.log 2>&1 || status=1; \
	grep -v -e "^OpenROAD" -e "^Features" -e "^This program" -e "^Components" -e "STA-1212" -e "STA-1111" $(VIEWS_CHECK)/models.log; \
	printf '%s %s %s\n' $(VIEW_CHECK_JOBS) | xargs -n 3 -P 4 sh -c '$(VIEW_COMPARE)' views-check || status=1; \
	test $$status -eq 0 && echo "views-check: PASS" || { echo "views-check: FAIL"; exit 1; }

# Swap a model and a SPEF for another corner's and expect both checks to fail
# The swapped set links every other file to the views. The scan model at fast is the slow one with its library
# renamed, and the SPEF at slow is the fast one.
VIEWS_SWAPPED = $(VIEWS_CHECK)/swapped
views-check-fails: VIEW_CHECK_DIR = $(VIEWS_SWAPPED)/views
views-check-fails: VIEW_CHECK_WORK = $(VIEWS_SWAPPED)
views-check-fails:
	rm -rf $(VIEWS_SWAPPED)
	mkdir -p $(VIEWS_SWAPPED)/views
	for file in $(abspath $(VIEWS_DIR))/*; do ln -s $$file $(VIEWS_SWAPPED)/views/; done
	rm $(VIEWS_SWAPPED)/views/anafi_lar_scan_fast.lib $(VIEWS_SWAPPED)/views/anafi_lar_slow.spef
	sed 's/^library (anafi_lar_scan_slow)/library (anafi_lar_scan_fast)/' $(VIEWS_DIR)/anafi_lar_scan_slow.lib \
	  > $(VIEWS_SWAPPED)/views/anafi_lar_scan_fast.lib
	ln -s $(abspath $(VIEWS_DIR))/anafi_lar_fast.spef $(VIEWS_SWAPPED)/views/anafi_lar_slow.spef
	VIEW_CHECK=models VIEW_DIR=$(VIEWS_SWAPPED)/views openroad -exit -no_init -threads 1 scripts/read_views.tcl \
	  > $(VIEWS_SWAPPED)/models.log 2>&1; \
	  status=$$?; grep -e "^FAIL" -e "^read_views" $(VIEWS_SWAPPED)/models.log; \
	  test $$status -eq 1 && grep -q "^FAIL models: scan fast model is characterized at 1.08 V and 125 C" \
	    $(VIEWS_SWAPPED)/models.log
	! sh -c '$(VIEW_COMPARE)' views-check-fails func slow $(VIEW_SPEF_slow)
	grep -q "^FAIL timing func slow: setup slack differs" $(VIEWS_SWAPPED)/func_slow.netlist.log
	@echo "views-check-fails: both swaps caught"
