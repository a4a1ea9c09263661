# Bench at four filters

.PHONY: bench-filters4 bench-filters4-fails

BENCH4_WORK = build/bench_filters4
BENCH4_RUNS = +test=tracker +test=sunlit +test=shot_collisions
BENCH4_TIMEOUT = 60
BENCH4_THREADS = 4
BENCH4_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH4_MODELS = $(BENCH4_KIT)/sg13g2_io/verilog/sg13g2_io.v $(BENCH4_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH4_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH4_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/sram_fault_models.v

# Build the bench with the core at $(2) filters and the model at $(3), then run BENCH4_RUNS into $(1)
# Verilator sets parameters only on the top level and takes defparam with one dot alone, so the core's count
# goes into a copy of the chip's top level as "defparam u_core.N_FILTERS", and the model's count into its
# package through ANAFI_N_FILTERS. The bench itself is compiled as it stands.
# The kit's pad models drive their pad pin, which Verilator reports as ASSIGNIN on the chip's inputs, and the
# C++ is compiled without optimization, which saves about four minutes of build for runs of a few seconds.
define bench4_build_and_run
	@set -e; work=$(BENCH4_WORK)/$(1); began=$$(date +%s); \
	echo "$(1): core at $(2) filters, model at $(3), work in $$work"; \
	rm -rf $$work; mkdir -p $$work/src; \
	command -v verilator > /dev/null || { echo "$(1): verilator not found"; exit 1; }; \
	command -v jq > /dev/null || { echo "$(1): jq not found"; exit 1; }; \
	for model in $(BENCH4_MODELS); do test -f $$model || { echo "$(1): no model $$model"; exit 1; }; done; \
	\
	top=$$(jq -er '.top' design.json); \
	bench_top=$$(jq -er '.bench.top' design.json); \
	timescale=$$(jq -er '.bench.timescale' design.json); \
	period=$$(jq -er '.clocks[0].period_ns' design.json); \
	rtl=$$(jq -er '.files | join(" ")' design.json); \
	bench=$$(jq -er '.bench.files | join(" ")' design.json); \
	includes=$$(jq -er '.bench.inc | map("-I" + .) | join(" ")' design.json); \
	for run in $(BENCH4_RUNS); do \
	  jq -e --arg run "$$run" '.bench.plusargs | index($$run)' design.json > /dev/null || \
	    { echo "$(1): $$run is no run of design.json"; exit 1; }; \
	done; \
	\
	top_file=$$(grep -l "^module $$top\b" $$rtl); \
	test "$$(echo $$top_file | wc -w)" = 1 || { echo "$(1): no single file holds module $$top"; exit 1; }; \
	copy=$$work/src/$$(basename $$top_file); \
	sed 's/^endmodule/    defparam u_core.N_FILTERS = $(2);\n\nendmodule/' $$top_file > $$copy; \
	test "$$(grep -c '^    defparam u_core.N_FILTERS = $(2);$$' $$copy)" = 1 || \
	  { echo "$(1): the count did not go into $$copy"; exit 1; }; \
	rtl=$$(echo " $$rtl " | sed "s| $$top_file | $$copy |"); \
	echo "$(1): $$top_file copied to $$copy with the core at $(2) filters"; \
	\
	echo "$(1): building $$bench_top with Verilator on $(BENCH4_THREADS) threads"; \
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -j $(BENCH4_THREADS) -CFLAGS -O0 \
	  --top-module $$bench_top --timescale $$timescale $$includes +define+ANAFI_N_FILTERS=$(3) \
	  --Mdir $$work/obj $$bench $(BENCH4_MODELS) $$rtl > $$work/build.log 2>&1 || \
	  { tail -n 20 $$work/build.log; echo "$(1): build FAIL, see $$work/build.log"; exit 1; }; \
	echo "$(1): built in $$(( $$(date +%s) - began )) s"; \
	\
	for run in $(BENCH4_RUNS); do \
	  name=$${run#+test=}; started=$$(date +%s); status=0; \
	  echo "$(1): running $$run"; \
	  timeout $(BENCH4_TIMEOUT) $$work/obj/V$$bench_top $$run +verilator+quiet +period_ns=$$period \
	    > $$work/$$name.log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- .*: Verilog \$$finish$$' $$work/$$name.log | tail -n 1); \
	  verdict=FAIL; \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error' $$work/$$name.log; then \
	    verdict=PASS; \
	  fi; \
	  echo "$$run $$verdict in $$(( $$(date +%s) - started )) s, exit $$status: $$last" | tee -a $$work/summary.txt; \
	done; \
	echo "$(1): $(words $(BENCH4_RUNS)) runs done, $$(( $$(date +%s) - began )) s in all"
endef

# Run the bench with the core and the model at four filters
bench-filters4:
	$(call bench4_build_and_run,filters4,4,4)
	@passed=$$(grep -c '^+test=[a-z_]* PASS ' $(BENCH4_WORK)/filters4/summary.txt || true); \
	echo "bench-filters4: $$passed of $(words $(BENCH4_RUNS)) runs passed"; \
	test "$$passed" = $(words $(BENCH4_RUNS))

# Expect every run in $(1) to fail with errors, one of them matching $(2)
define bench4_expect_failure
	@failed=$$(grep -c '^+test=[a-z_]* FAIL .*, exit 0: BENCH FAIL: [0-9]* errors$$' \
	  $(BENCH4_WORK)/$(1)/summary.txt || true); \
	echo "$(1): $$failed of $(words $(BENCH4_RUNS)) runs failed with errors"; \
	test "$$failed" = $(words $(BENCH4_RUNS)) && grep -h -m 1 '$(2)' $(BENCH4_WORK)/$(1)/*.log
endef

# Build the model and the core at different counts and expect every run to fail on beat 4
# With the model at six the record compare fails, and with the core at six the bench's own flag check does.
bench-filters4-fails:
	$(call bench4_build_and_run,core4_model6,4,6)
	$(call bench4_build_and_run,core6_model4,6,4)
	$(call bench4_expect_failure,core4_model6,ERROR: .*beat 4 (flags): seen)
	$(call bench4_expect_failure,core6_model4,ERROR: .*flags [01]* with 4 filters)
	@echo "bench-filters4-fails: both mismatched builds failed as expected"
