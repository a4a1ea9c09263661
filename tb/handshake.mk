# Ring handshake reset sweep

.PHONY: handshake-sim

HANDSHAKE_WORK ?= build/handshake
HANDSHAKE_DELAY ?= 0.2
HANDSHAKE_JOBS ?= 8

# Sweep each reset across the handshake with one asynchronous clear of ring_if or config_regs delayed at a time
handshake-sim:
	python3 tb/handshake_variants.py --rtl rtl --bench tb/handshake_tb.sv --work $(HANDSHAKE_WORK) \
	  --delay $(HANDSHAKE_DELAY) --jobs $(HANDSHAKE_JOBS)
