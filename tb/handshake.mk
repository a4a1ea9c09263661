# Ring handshake reset sweep

.PHONY: handshake-sim handshake-sim-fails

HANDSHAKE_WORK ?= build/handshake
HANDSHAKE_DELAY ?= 0.2
HANDSHAKE_JOBS ?= 8

# Sweep each reset across the handshake with one asynchronous clear of ring_if or config_regs delayed at a time
handshake-sim:
	python3 tb/handshake_variants.py --rtl rtl --bench tb/handshake_tb.sv --work $(HANDSHAKE_WORK) \
	  --delay $(HANDSHAKE_DELAY) --jobs $(HANDSHAKE_JOBS)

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
