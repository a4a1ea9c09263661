# ANAFI-LAR outline in um

# The die is set by the pad ring: the south edge's pinout needs at least 2,730 um, and the memory column
# with the ring margins sets the height. It stays at the 2,750 x 2,650 um frozen with the RTL.
DIE_WIDTH = 2750
DIE_HEIGHT = 2650

# Between the die edge and the rows lie the seal ring and bond pads, the pad cells, and a margin for the core
# ring: 5 um offset, two 30 um rails 5 um apart, and 10 um to the pad edge.
BOND_AND_SEAL = 140
PAD_DEPTH = 180
RING_MARGIN = 80
CORE_OFFSET := $(shell echo "$(BOND_AND_SEAL) + $(PAD_DEPTH) + $(RING_MARGIN)" | bc)

# The core is sized for 53% utilization after routing, not by the die. Release 1.1's routed design held
# 0.565 mm2 of standard cells and 1.291 mm2 of memories at 53.07% of a 1,895 um core. Release 2.0 adds 49 spare
# groups of 0.016 mm2, and release 2.3 about 2,000 antenna diodes at the memories' pins (0.011 mm2), so the
# core needs 3.561 mm2. The memory column sets its height at 1,850 um (489 rows), which leaves a width of
# 1,925 um.
CORE_WIDTH = 1925
CORE_HEIGHT = 1850

# The spare 25 um of width goes to the west gap, between the ADC pads and the core. The ADC inputs carry
# hold delay chains of about 2.4 ns at slow, so their longer wires cost nothing, while the east gap to the
# stream pads and the north and south gaps keep the margin of the ring alone.
CORE_EAST = $(shell echo "$(DIE_WIDTH) - $(CORE_OFFSET)" | bc)
CORE_WEST = $(shell echo "$(CORE_EAST) - $(CORE_WIDTH)" | bc)
CORE_SOUTH = $(CORE_OFFSET)
CORE_NORTH = $(shell echo "$(CORE_SOUTH) + $(CORE_HEIGHT)" | bc)

export DIE_AREA := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(CORE_WEST) $(CORE_SOUTH) $(CORE_EAST) $(CORE_NORTH)
