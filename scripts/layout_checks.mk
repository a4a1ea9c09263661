# Checks on the final GDS where sign-off does not look
# Sign-off reads no cut inside the kit's I/O cells, and it judges antennas on the routed database, where a
# memory is an abstract. Both checks read the final GDS with the kit's own decks.

.PHONY: pad-drc pad-drc-fails strict-antenna strict-antenna-fails
LAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
FINAL_GDS = $(ECO_RESULTS)/6_final.gds

# Run the kit's main and extra DRC rules on the pad ring
pad-drc:
	$(LAYOUT_PYTHON) scripts/pad_drc.py --gds $(FINAL_GDS) --work build/pad_drc --mp 4

# Plant a TopVia2 cut beside one of a core supply pad's own cuts and expect TV2.a or TV2.b inside the ring
pad-drc-fails:
	@mkdir -p build/pad_drc_fails
	$(LAYOUT_PYTHON) scripts/pad_drc.py --gds $(FINAL_GDS) --work build/pad_drc_fails --mp 4 --plant \
	  > build/pad_drc_fails/check.log; \
	  status=$$?; cat build/pad_drc_fails/check.log; \
	  test $$status -eq 1 && grep -Eq "^pad_drc: TV2\.(a|b): " build/pad_drc_fails/check.log

# Hold the final GDS to the antenna rule, a diode counting only from the metal that joins it
strict-antenna:
	$(LAYOUT_PYTHON) scripts/strict_antenna.py --gds $(FINAL_GDS) --work build/strict_antenna --threads 4

# Run the same deck on an inverter with a long Metal2 line on its input, and expect Ant.b from Metal2 up
strict-antenna-fails:
	@mkdir -p build/strict_antenna_fails
	$(LAYOUT_PYTHON) scripts/strict_antenna.py --synthetic --work build/strict_antenna_fails \
	  > build/strict_antenna_fails/check.log; \
	  status=$$?; cat build/strict_antenna_fails/check.log; \
	  test $$status -eq 1 && grep -q "^strict_antenna: Ant.b_Metal2 at " build/strict_antenna_fails/check.log && \
	  ! grep -q "^strict_antenna: Ant.b_Metal1 at " build/strict_antenna_fails/check.log
