# Ring handshake reset sweep

.PHONY: handshake-sim handshake-sim-fails handshake-sim-reply-fails handshake-sim-late-reset-fails

HANDSHAKE_WORK ?= build/handshake
HANDSHAKE_DELAY ?= 0.2
HANDSHAKE_JOBS ?= 8

# Lateness of the core reset at ring_if in ns
# The handshake holds while the core reset reaches u_core_reset less than one ring_clk period (50 ns) after the
# cleared acknowledge reaches u_acknowledge_sync. The values step up from the clear delay of the sweep to 45 ns,
# just inside that bound.
HANDSHAKE_LATE ?= 0.2 1 10 45

# Sweep each reset across the handshake with one asynchronous clear of ring_if or config_regs delayed at a time
# The core reset is also swept around a second take with ring_if seeing it late, and the final reply is timed.
handshake-sim:
	python3 tb/handshake_variants.py --rtl rtl --bench tb/handshake_tb.sv --work $(HANDSHAKE_WORK) \
	  --delay $(HANDSHAKE_DELAY) --late $(HANDSHAKE_LATE) --jobs $(HANDSHAKE_JOBS)

# Clear the acknowledge straight from the ring reset pin and expect the sweep to fail
HANDSHAKE_FAULT = tests/faults/handshake_async_clear.patch
handshake-sim-fails:
	@rm -rf $(HANDSHAKE_WORK)_fails && mkdir -p $(HANDSHAKE_WORK)_fails/src
	cp -r rtl $(HANDSHAKE_WORK)_fails/src/
	patch -p1 -d $(HANDSHAKE_WORK)_fails/src --no-backup-if-mismatch < $(HANDSHAKE_FAULT)
	python3 tb/handshake_variants.py --rtl $(HANDSHAKE_WORK)_fails/src/rtl --bench tb/handshake_tb.sv \
	  --work $(HANDSHAKE_WORK)_fails/run --delay $(HANDSHAKE_DELAY) --jobs $(HANDSHAKE_JOBS) \
	  > $(HANDSHAKE_WORK)_fails/run.log 2>&1; status=$$?; tail -n 5 $(HANDSHAKE_WORK)_fails/run.log; \
	  test $$status -eq 1 && grep -q "^FAIL as_written" $(HANDSHAKE_WORK)_fails/run.log

# Clear the reply registers with the core reset and expect a THRESHOLD read answered done with data 0
HANDSHAKE_REPLY_FAULT = tests/faults/reply_reset.patch
HANDSHAKE_REPLY_FAILURE = ^  FAIL as_written, core reset, case d, .*: read of THRESHOLD 0 answered done with data 00000000,
handshake-sim-reply-fails:
	@rm -rf $(HANDSHAKE_WORK)_reply_fails && mkdir -p $(HANDSHAKE_WORK)_reply_fails/src
	cp -r rtl $(HANDSHAKE_WORK)_reply_fails/src/
	patch -p1 -d $(HANDSHAKE_WORK)_reply_fails/src --no-backup-if-mismatch < $(HANDSHAKE_REPLY_FAULT)
	python3 tb/handshake_variants.py --rtl $(HANDSHAKE_WORK)_reply_fails/src/rtl --bench tb/handshake_tb.sv \
	  --work $(HANDSHAKE_WORK)_reply_fails/run --delay $(HANDSHAKE_DELAY) --jobs $(HANDSHAKE_JOBS) \
	  > $(HANDSHAKE_WORK)_reply_fails/run.log 2>&1; status=$$?; grep -E "^  (FAIL|handshake:) as_written, core reset, case d" $(HANDSHAKE_WORK)_reply_fails/run.log | head -n 4; \
	  tail -n 1 $(HANDSHAKE_WORK)_reply_fails/run.log; \
	  test $$status -eq 1 && grep -q "$(HANDSHAKE_REPLY_FAILURE)" $(HANDSHAKE_WORK)_reply_fails/run.log

# Judge the acknowledge straight from its synchronizer again and expect a late core reset to get a done reply
HANDSHAKE_STAGE_FAULT = tests/faults/acknowledge_stage.patch
HANDSHAKE_STAGE_FAILURE = ^  FAIL core_reset_late_[0-9]*ps, core reset, case c, offset [0-9.]* ns: write of THRESHOLD 5 = 5a5a answered done, never executed
handshake-sim-late-reset-fails:
	@rm -rf $(HANDSHAKE_WORK)_late_reset_fails && mkdir -p $(HANDSHAKE_WORK)_late_reset_fails/src
	cp -r rtl $(HANDSHAKE_WORK)_late_reset_fails/src/
	patch -p1 -d $(HANDSHAKE_WORK)_late_reset_fails/src --no-backup-if-mismatch < $(HANDSHAKE_STAGE_FAULT)
	python3 tb/handshake_variants.py --rtl $(HANDSHAKE_WORK)_late_reset_fails/src/rtl --bench tb/handshake_tb.sv \
	  --work $(HANDSHAKE_WORK)_late_reset_fails/run --delay $(HANDSHAKE_DELAY) --late $(HANDSHAKE_LATE) \
	  --only core_reset_late --jobs $(HANDSHAKE_JOBS) > $(HANDSHAKE_WORK)_late_reset_fails/run.log 2>&1; status=$$?; \
	  grep -E "^  (FAIL|handshake:) core_reset_late" $(HANDSHAKE_WORK)_late_reset_fails/run.log; \
	  tail -n 1 $(HANDSHAKE_WORK)_late_reset_fails/run.log; \
	  test $$status -eq 1 && grep -q "$(HANDSHAKE_STAGE_FAILURE)" $(HANDSHAKE_WORK)_late_reset_fails/run.log
