# Pad ring IO supply currents

.PHONY: io-current io-current-fails
IO_CURRENT_WORK = build/io_current

# Estimate the IOVDD and IOVSS pad currents and hold them to the rail rating
io-current:
	python3 scripts/io_current.py --work $(IO_CURRENT_WORK)

# Scale the rail rating down to 3% and expect the east IOVDD pad's average current to fail
io-current-fails:
	@mkdir -p $(IO_CURRENT_WORK)/fails
	python3 scripts/io_current.py --work $(IO_CURRENT_WORK)/fails --rating-scale 0.03 > $(IO_CURRENT_WORK)/fails/run.log; \
	  status=$$?; cat $(IO_CURRENT_WORK)/fails/run.log; \
	  test $$status -eq 1 && grep "^FAIL east IOVDD average [0-9.]* mA over 32.1 mA" $(IO_CURRENT_WORK)/fails/summary.txt
