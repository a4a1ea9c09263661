# ANAFI-LAR

ANAFI-LAR is the receiver chip of an orbiter's laser altimeter, in IHP SG13G2. An external 8-bit ADC delivers
four samples per cycle on a 32-bit bus at 100 MHz (400 MS/s). The chip removes the background from every
sample, runs six boxcar matched filters over every sample, servos each filter's threshold to a false-alarm
target, finds the echo in a range gate, tracks the range from shot to shot, captures the gate in SRAM and
streams the shot record out between shots. A register ring on its own 20 MHz clock configures it. The chip is
one flat level, `anafi_lar`: a ring of 90 pads around the core `anafi_core`, with nine SRAM macros and 49 groups
of spare cells for fixes in metal alone.

![Routed design](runs/pictures/route.png)

The picture is the final layout of release 2.3 (run `signoff-26`). [runs/pictures/spares.png](runs/pictures/spares.png)
marks its spare groups.

**Release 2.3** is release 2.2 laid out again from synthesis with the same RTL, without two kinds of layout fault
that the sign-off command does not see: TopVia2 cuts of the VDD stubs that overlapped the cuts of four core
supply pads (TV2.a, TV2.b), and a memory input over the antenna limit. Its flow gives every memory pin an antenna
diode, and its timing round repairs antennas to 180 of the limit of 200 and judges its own routes again.
**Release 2.3 is signed off by the command**: its final layout gives SIGNOFF PASS in the working folder (run
`signoff-26`, figures in `runs/signoff.csv`) and at the release bars in a clean clone of commit 9aa8331 (run
`release-7`), and every own check passes on it, `make pad-drc` and `make strict-antenna` among them. The kit's
extra DRC rules ran on its I/O row only, not on the whole GDS (see Known weaknesses).

**Release 2.2** is signed off by the command, but its GDS has the faults above (run `checks-1`), so it is not
fit to make: release 2.3 replaces it.

## Releases

| release | commit | what it is | command | run |
|---|---|---|---|---|
| 2.3 | 9aa8331 | release 2.2 laid out again without the pad ring's TopVia2 faults and the memory antenna fault | `make signoff SIGNOFF_ARGS=--release` | release-7 |
| 2.2 | dff4149 (its GDS breaks TV2.a and TV2.b in four pads and the antenna limit at one memory input, run checks-1) | release 2.1 with the acknowledge judged after the core reset, laid out again | `make signoff SIGNOFF_ARGS=--release` | release-6 |
| 2.1 | 9804d22 (not signed off, fill-coupling bound) | release 2.0 with four RTL repairs, laid out again | `make signoff SIGNOFF_ARGS=--release` | release-5 |
| 2.0 | dc5024f (not signed off, fill-coupling bound) | respin with spare cells, the clipped-gate flag in the RTL | `make signoff SIGNOFF_ARGS=--release` | release-4 |
| 1.2 | e1f0a3e | release 1.1 with the clipped-gate flag as an ECO | `make signoff SIGNOFF_ARGS=--release` | release-3 |
| 1.1 | a3d6691 | the frozen RTL after the last timing round | `make signoff SIGNOFF_ARGS=--release` | release-2 |
| 1.0 | 46fee6b | the first signed-off layout | `make signoff SIGNOFF_ARGS=--release` | release-1 |

Each release is built from a clean clone of its commit with that command, which builds every stage from the
committed files and signs the layout off. HEAD builds release 2.3: the commits after 9aa8331 change documents and
run records only. The targets that release 1.2
kept for release 1.1 (`make signoff-1.1`, `make release-check` against release 1.1's checksums, the ECO's
targets) are dropped at HEAD, since release 2.0 is a new base; check out release 1.2's commit to use them.
`eco/release-1.2/` keeps release 1.2's ECO as it stood: the RTL and bench patches, `eco.mk`, the ECO script
`eco_clipped.tcl`, its sign-off configuration and fault patch, `patch_cells.py` and `eco_picture.tcl`. Nothing
at HEAD builds or runs them, and they run in their original places at commit e1f0a3e. The
release notes are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Each figure is from release 2.3's final layout, signed off in the working folder in run `signoff-26` (commit
bebc5ec's flow; record commit 9aa8331), unless the row names another run. The report lines come from run
`signoff-27`, the same command on the same layout rebuilt from the committed files, and the clean clone's run
`release-7` gave the same figures at the release bars ([runs/](runs/index.rst)). The two layout rows near the end
of the table are the own checks that stand in where sign-off does not look.

| target | limit | measured | run |
|---|---|---|---|
| filters (N_FILTERS) | 4 to 6, nearest 32,000 cells | 6 (23,983 logic cells from synthesis; 35,131 placed standard cells with 1,176 spares and 2,297 antenna diodes) | signoff-26 |
| spare cells | 2 to 4% of the logic cells | 882 logic cells (3.7%) and 294 ties in 49 groups, every register within 250 um (worst 241.3 um) | signoff-26 |
| sample rate, sustained workload | at least 400 MS/s | 400.0 MS/s | signoff-26 |
| shortest shot period with readout | | 9,311 cycles | signoff-26 |
| setup, every mode, slow and fast | 0 ns | +0.924 ns (out_data[6] output, slow), +1.533 ns register to register | signoff-26 |
| hold, every mode, slow and fast | 0 ns | +0.023 ns (fast, bist and scan modes, the BIST address into u_history_ram_0), +0.090 ns (fast, func and link), +0.265 ns (slow) | signoff-26 |
| stream outputs, hold fast / slow | 0 ns | +0.636 / +2.420 ns (out_data[10]) | signoff-26 |
| timing with the metal fill as grounded wires (bound) | 0 ns | +0.686 ns setup (func, link, bist at slow), +0.017 ns hold (fast, bist and scan); worst setup with the fill +0.935 ns | signoff-26 |
| adc_clk insertion from the pad, every mode | at most 3.5 ns | 2.388 to 2.753 ns slow, 1.010 to 1.242 ns fast | signoff-26 |
| adc_clk skew, every mode (func, link, bist, scan) | at most 0.6 ns | 0.364 ns slow, 0.232 ns fast | signoff-26 |
| core reset release band at the ring side | under 4 ns | 1.716 to 2.425 ns slow, 0.750 to 1.039 ns fast | signoff-26 |
| static IR drop at the power-virus power | at most 1.6% | VDD 0.301% (3.61 mV), VSS 0.245% (2.94 mV) | signoff-26 |
| static IR drop, sustained workload | at most 1.6% | VDD 0.241% (2.89 mV), VSS 0.211% (2.53 mV) | signoff-26 |
| power, power virus / sustained workload | | 90.0 / 95.5 mW | signoff-26 |
| global route overflow | 0 | 0 | signoff-26 |
| router violations, antennas | 0 | 0, 0 | signoff-26 |
| DRC (kit deck and density) | 0 | 0 | signoff-26 |
| LVS | clean | clean | signoff-26 |
| core utilization after routing | 53% | 53.38% with the spares (core 1,924 x 1,848 um) | signoff-26 |
| die area | at most 7,287,500 um2 | 2,750 x 2,650 um = 7,287,500 um2, aspect 1.04 | signoff-26 |
| line and branch coverage | at least 90% | 99.7%, 99.1% | signoff-26 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (survivors 16 and 93) | signoff-26 |
| BIST and link check on the final netlist | pass | pass (gate simulation of every run, test=bist and test=link among them) | signoff-26 |
| DRC inside the I/O row, the kit's main and extra rules (`make pad-drc`) | 0 | 0 | signoff-26, release-7 |
| antenna ratio with the memories, a diode counted from the metal that joins it (`make strict-antenna`) | 200 (metal) | no marker | signoff-26, release-7 |
| DRC, the kit's extra rules on the whole GDS | 0 | not run on release 2.3 (release 2.2: 0, run decks-5) | |
| IOVDD and IOVSS pad current | the kit's rating | at most 42.6 mA average, 344 / 383 mA peak (IOVDD / IOVSS, east pair, fast) against the rails' 1.07 A and 1.24 A; no pad rating in the kit | signoff-26 |

The clock figures are late arrivals at every register and memory clock pin that `adc_clk` reaches in the mode,
with sign-off's parasitics of the corner (`make clock-report`). The command's own clock skew figure sets early
against late arrivals under the derates and adds the uncertainty; the verification page, section Clock report,
explains it.

The IR hot spots of run signoff-3 and their drops in mV under the power virus, then the sustained workload
(`runs/ir/signoff-26_hot_spots.csv`):

| hot spot | rail, place | signoff-3 | signoff-12 (release 2.0) | signoff-17 (release 2.1) | signoff-19 (release 2.2) | signoff-26 (release 2.3) |
|---|---|---|---|---|---|---|
| V1, clock leaves among the filter 3 running sums | VDD (998, 1,108) um | 3.588, 2.981 | 3.311, 2.619 | 3.368, 2.680 | 3.382, 2.704 | 3.419, 2.727 |
| V2, filter 1 running sums | VDD (1,010, 1,221) um | 3.455, 2.833 | 3.421, 2.702 | 3.406, 2.679 | 3.451, 2.743 | 3.384, 2.676 |
| V3, clock buffers west of the filter field | VDD (906, 1,123) um | not in the 20 worst, 2.839 | 3.386, 2.714 | 3.379, 2.703 | 3.332, 2.664 | 3.345, 2.672 |
| G1, peak detector filter 3 | VSS (1,243, 1,270) um | 2.823, not in the 20 worst | 2.382, 1.852 | 2.379, 1.851 | 2.353, 1.830 | 2.420, 1.896 |
| G2, filter 5 differences | VSS (831, 945) um | 2.816, 2.468 | 2.329, 1.963 | 2.487, 2.131 | 2.367, 2.005 | 2.364, 2.006 |
| G3, filter 2 prefix registers | VSS (959, 968) um | 2.808, 2.405 | 2.470, 2.048 | 2.478, 2.060 | 2.401, 2.001 | 2.501, 2.128 |

Release 2.3 draws the same power under the power virus as release 2.2 (90.0 mW). Its worst VDD node, 3.61 mV, is
the rail pin of an antenna diode (`ANTENNA_180`, at 1,403, 1,304 um), and its worst VSS node,
2.94 mV, a clock buffer (`clkbuf_7_112__f_adc_clk_tap_out`, at 1,035, 952 um). The hot spots lie within 0.15 mV
of release 2.2's, all far under the 19.2 mV limit. The maps of both workloads are in [runs/ir/](runs/ir).

## How the layout is built

The die (2,750 x 2,650 um) is set by the pad ring and the core (1,925 x 1,850 um) by the cells, the memories, the
spares and the memories' antenna diodes, with the spare width in the west gap (`flow/outline.mk`). The flow builds
the pad ring, memories and power grid from the hooks in `flow/`, where the supply stub of a north or south core
supply pad ends on the pad's own TopMetal2 without a cut of its own (`flow/pdn_pads.tcl`), adds the spare groups after global placement (`flow/spares.tcl`) and
stitches the scan chains through them, builds the clock trunk and delay chains, balances the clock gates and the
ring clock mux's scan input against the `adc_clk` tree, parts the clock buffers, and routes with keep-outs beside
the wide TopMetal2 supply shapes. After the repairs at global route it gives every memory input, and every gate
input on a memory output, an antenna diode within 40 um (`flow/macro_diodes.tcl`). A timing round on the routed database (`flow/eco.tcl`, flow variant `eco`) reads
the sign-off command's own parasitics for each corner, balances the clock gates' branches, ends every scan chain
on a register with a reset, gives the ring side's core reset synchronizer its own copy of the reset mux, sizes
near-critical setup paths, gives every driver of a net over 150 fF its next size, sizes drivers over their limits
until none is left, repairs slew and capacitance, then repairs hold in each of the four modes, gives a diode to
each memory pin that a hold buffer now drives, reroutes the changed nets, repairs antennas until no net is over a cumulative limit of 180 (90% of the limit of
200, set in its own session and set back to 200 before it writes the database), extracts a copy of its own routes
in a session of its own and resizes the drivers of pins near a slew limit, or splits the net where
the driver has no stronger size (rerouting and repairing antennas again), connects every supply pin and locks the
spare cells. `flow/finish.sh` adds the kit's seal ring and the project's density fill
(`flow/fill.py`) to the GDS, with a time-out on the fill.

## Spare cells

Releases 2.0 to 2.3 carry 49 groups of spare cells, 48 on a 240 um pattern over the cell field and one beside the ring
registers, so that the next fix can be made in metal alone. Each group holds two scan flops with reset, four NAND,
four NOR, two inverters, an AOI, an OAI, two muxes, an XOR and a buffer, 882 logic cells in all (3.7% of the
logic cells), with five low and one high tie cell of its own (294 in all). Every register has a full group within
250 um. The spare flops are on the clock tree and in the scan chains, so a fix that takes one keeps full scan. The
plan, the reason for each kind and the rules for a fix are in the specification, section Spare cells, and the
review of the plan is S1 to S9 in [doc/design_review.rst](doc/design_review.rst). `make spare-check` holds the
final database to the plan.

## Closed and open

Open for release 2.3:

- The kit's extra DRC rules have run on the I/O row of the final GDS only (`make pad-drc`), not on the whole GDS.
- No hand-off timing views were written for release 2.3; the integration guide's views are release 2.0's.

Closed for release 2.3:

- The VDD stubs of the four north and south core supply pads no longer put TopVia2 cuts over the pads' own cuts,
  which broke TV2.a and TV2.b inside the pads in release 2.2, where sign-off reads no cut. `make pad-drc` runs the
  kit's main and extra DRC rules on the I/O row cut out of the final GDS, and `make pad-drc-fails` plants a cut
  beside a pad's own.
- Every memory input, and every gate input on a memory output, has an antenna diode within 40 um. In release
  2.2, `u_window_ram_0`'s `A_ADDR[4]` reached a ratio of 232.7 against 200 from Metal4 up, counting the memory's
  own wire and gates, which sign-off's antenna check does not see. The timing round repairs antennas against 180,
  90% of the limit, since the kit's deck can read a net slightly over OpenROAD's measure. `make strict-antenna`
  holds the final GDS to the limit with a diode counted only from the metal that joins it, and
  `make strict-antenna-fails` draws a gate that must fail.
- A net whose driver has no stronger size no longer misses its slew limit: `_28236_` (`sg13g2_nand4_1`) drove
  `_28237_/A` at 2.534 ns against 2.507 ns at slow (runs signoff-23 and signoff-24). The timing round's limit
  rounds on its own extracted routes split such a net with a buffer, and every slew item passes (run `signoff-26`).
- Found on the way (run signoff-25): the timing round's extraction of its own routes, in the session that writes
  the database, dropped the router's minimum-area patches (9,476 routing markers, M2.a and M2.b in the deck), and
  one gate read 200.3 against the antenna limit of 200 in the kit's deck where OpenROAD read 199.86. The round
  now extracts a copy of its database in a session of its own and repairs antennas against 180.
- Found on the way (run signoff-20): a register's clock pin on a long upper net of the tree at 0.157 ns of slew at
  typical, over sign-off's 0.15 ns, and hold in scan mode 0.011 ns short at fast, where the timing round had read
  +0.102 ns, since the round left `scan_en` untimed in its scan mode. The round now moves such registers one
  buffer down the tree, to a buffer with fewer than 8 loads, and times `scan_en` in its scan mode.

Closed for release 2.2:

- A command that a core reset clears is refused whichever synchronizer of the ring side sees the reset first. The
  ring side judges the acknowledge in `acknowledge_seen`, one `ring_clk` stage after the synchronized core reset,
  and the crossing list gives the acknowledge's clear by the core reset its reason. The final reply comes one
  edge later, at the fourth `ring_clk` edge after the take.
- `make handshake-sim` lets the core reset reach the ring side 0.2, 1, 10 and 45 ns late and sweeps it around a
  second take, which failed on release 2.1's RTL at 2, 10, 100 and 450 offsets. It times the final reply, its read
  sweep covers two `ring_clk` periods, and `make handshake-sim-late-reset-fails` takes the repair back out and must
  fail. All are in CI.
- The bound on the density fill's coupling passes (least +0.042 ns, +0.425 ns for setup at slow), after it failed
  on releases 2.0 and 2.1. The timing round gives every driver of a net over 150 fF its next size and repeats its
  upsizing of drivers over a limit until none is left, which also took the worst setup slack from +0.258 to
  +0.751 ns. `signoff/pending` is gone, since nothing is open.
- Found on the way (run signoff-18): the resizer at global route left two spare flops unlocked in their places,
  and an antenna diode on a spare flop's scan net read as a second scan load. The timing round locks the spares
  again, and the spare-cell check passes over diodes.

Closed for release 2.1:

- Shot 0 reads window entry 0 at its own start, so the integration guide's power-up sets its gate. RANGE changes
  once per update and never shows r + v.
- Both resets cross the ring handshake synchronously: each clears its own end at one edge, the ring side keeps
  its held command until it leaves a ring reset, and the core takes nothing until the cleared request has
  crossed. No command executes twice or in a mixed form. The crossing list gives each remaining reset crossing
  its reason.
- A core reset keeps the last reply, so a command executed just before it is answered done with its own data or
  refused. Gate simulation found the done reply with cleared data (run signoff-13).
- Each repair has its test: the power-up and RANGE parts of the bench run `tracker`, and `make handshake-sim`
  with one clear delayed at a time and every reply held to the interface. Each failed on release 2.0's RTL, and
  the handshake's two negative runs fail as they must. All are in CI.
- The interface and the specification state the figures a host depends on (shot start, first beat, `st_busy`,
  the BIST's 10,245 cycles, the link check's blocks, the counters, history reads of missing filters, wraps, the
  ring reset's edges), each measured on the RTL first.
- Found on the way and closed in the timing round: register drivers over a limit were never upsized (names with
  brackets were not found), the ring side's synchronizer took the release from deep in the reset tree (band
  4.547 ns, now under 2.3 ns), and antenna repair stopped after three rounds with violations left.
- Release 1.2's ECO scripts and patches are kept in `eco/release-1.2/`, outside the build.

Closed for release 2.0:

- The clipped-gate flag in the RTL, with release 1.2's bench folded into `tb/`; the specification records the RTL
  freeze of release 2.0.
- The spare cells: the plan in the specification with its review (S1 to S9), the groups in the flow, kept by
  every step, the own spare-cell check with its two negative runs, and the picture of the spares.
- The bench at four filters (`make bench-filters4`, in CI) with its negative run.
- At their cause: no pad stub is drawn beyond its ring rail's end, so the timing round removes none; one supply
  connection step serves the placement and the timing round; the density fill's hang (a worker that ignores
  SIGTERM under KLayout) with a time-out that fails the stage; the flag's registers placed and stitched with the
  rest (their scan neighbours 11 to 35 um away, where release 1.2 had a 135 um hop); clock buffers across a shared
  rail parted to 31 pairs (138 in release 1.1).
- Found on the way and closed: a slew miss behind a cell with no stronger size, a gated branch 0.47 ns late after
  routing, and two scan chains that ended on registers without a reset, all now handled in the timing round
  (runs signoff-10 and signoff-11).
- The hand-off timing models of every mode at every corner, read back against sign-off's slack, and the own
  estimate of the IO supply pads' currents.

## Known weaknesses

- On release 2.3 the worst hold path, the memory BIST's address register `u_mbist.address[7]` into
  `u_history_ram_0`'s `A_BIST_ADDR[7]` at fast in the bist and scan modes, reads +0.023 ns at sign-off, 0.077 ns
  below the timing round's 0.1 ns margin, since the round estimates the wires of the nets it changes. It was left
  as it is: the margin is the round's own target above sign-off's limit of 0, and closing the gap needs a second
  extraction and hold pass in the round.
- 36 pairs of clock buffers still share a Metal1 rail after the flow parts them (its log at clock tree
  synthesis), mostly 16-drive buffers with no logic cell of their width near enough to swap with. The node of
  each of the six hot spots is a clock buffer's, and so is the worst VSS node under the power virus.
- The timing round, not the scan stitching, keeps the chain ends on registers with a reset, since the stitching
  at placement would have rebuilt the layout from placement. The stitching should take it over in a later respin.
- The spare flops cannot be dont_touch (review finding S1). They are locked in place, and the spare-cell check
  holds their cell and pins on the final database. A fix of release 1.2's size near the macros has only one or two
  groups within 250 um and reaches further groups over longer hops (S7). The ring domain has two spare flops and
  `out_clk` none.
- The density fill's coupling is bounded, not measured: the bound treats the fill as grounded wires and sets the
  largest loss anywhere against the worst slack anywhere. On release 2.3 it passes with +0.017 ns at its least, on
  hold at fast. Front-end fill, crosstalk and the typical corner are not measured.
- The timer reads a clock gate with GATE held low as shut even when its SCE opens it. The scan-mode constraints,
  the clock report and the timing round therefore hold GATE at 1 on the link check and memory BIST gates.
- The sustained workload draws more power in all than the power virus, in the pads, which the ir check leaves out.
  The IO supplies are estimated for current only, against the kit's rail rating; the kit gives no rating for the
  supply pads and no simultaneous switching figure, and IOVDD and IOVSS drop is not analysed.
- Mutants 16 and 93 survive. They are argued equivalent at the pins in the verification page, section Mutant
  survivors.
- The tracker's READ state no longer sees a mode other than functional, since the first read moved to the shot's
  start, so the branch that leaves it in another mode is never taken (the coverage check lists it). It stays as a
  guard. The first shot's gate is now fixed six cycles after its start, one cycle before the earliest word that
  its window can mark.
- `make handshake-sim` delays one clear at a time, so a hazard that needs two late clears at once goes unseen. It
  sends THRESHOLD commands and one GATE write only, so the final reply is timed for configuration commands alone,
  and a window or history access, which waits for a free memory cycle, is not timed. The repair holds while the core reset reaches the ring side less than one
  `ring_clk` period after the acknowledge's clear does. The sweep covers lateness up to 45 ns, and the repair
  failed at 51 ns in a run outside CI. On release 2.2's layout the core reset reaches its synchronizer 1.3 ns (fast)
  to 3.4 ns (slow) before the cleared acknowledge reaches its own, in a one-off timing session of run signoff-19,
  but no check holds that difference, and the sign-off timing does not trace the acknowledge's clear arc.
- The reset release band is checked without clock jitter or the board's skew between the two clock pins.
- The bench at four filters runs three tests only and never chooses best filter 0. No run reads the history of a
  missing filter, which the interface gives as 0.
- The interface gives a ring command's final reply no least latency, so the short-frame trials accept either a
  refusal or an execution. A frame still shifting when the ring side leaves reset rests on reading the RTL.
- The four-state simulation sends no shot or ring traffic, and the kit's SRAM models cannot show an unknown at a
  macro pin.
- The hand-off views deliver only the shared constraints, not the mode files, and `make views-check` does not
  time the typical corner.
- The density fill now runs in its own process group under `timeout`, so Ctrl-C at a terminal does not reach it;
  it ends at its time-out or when done.
- The kit's extra DRC rules are left out of every sign-off run, as a release leaves them out above 10,000 cells.
  Run apart on the whole GDS they take about 2 h 20 min, and they last ran so on release 2.2 (run `decks-5`, no
  marker, but they could not read the cuts inside the pads). On release 2.3 they ran only on the I/O row, in
  `make pad-drc`; the whole GDS of release 2.3 has not had them. They need the machine's memory: beside two
  extra-rule runs, two sign-off runs and two builds, the 47 GB ran out in release 2.1's session.
- `make pad-drc` leaves out the outer 15 um of the I/O row, where the kit's bond pad meets its I/O cell, and does
  not count the markers on the cut's own edges or those that a kit cell gives alone (12 off-grid Metal1 pin
  markers of the kit's clamp cells). A fault of the flow's shapes within 0.5 um of the cut's edge, 10 um outside
  the area it judges, would be taken for an edge marker.
- `make strict-antenna` takes 15 to 25 minutes, and the timing round's antenna repair judges with OpenROAD's
  measure, which read 199.77 and 199.86 where the deck read 200.7 and 200.3 (runs `checks-1`, `signoff-25`). The
  round holds nets to 180 by that measure; that keeps the deck's figures under 200 where the two measures differ
  by under 10%, which was so on every net seen, but it does not bound them.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | testbench, reference model, the memory models with a fault hook, and the four-filter bench target |
| `tests/cases/` | generated stimulus with its generator |
| `tests/faults/` | the planted fault that the bench must find |
| `constraints/` | SDC, one file per mode and the shared constraints |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, shared settings, deck selections and locked limits |
| `doc/` | specification, interface, review table, verification, integration notes, release notes, pinout |
| `runs/` | run table, run records, IR maps and pictures |

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the design off. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit (`$PDK_ROOT`), with KLayout's Python module (`$PYTHON_EXE`) for pictures, fill and the layout
checks below, and NumPy for the IR maps.

Two parts of the layout are out of the sign-off command's sight, and an own check of the project stands in for
each; `make signoff` runs both after the command, and neither is a sign-off:

- The command reads no cut inside the kit's I/O cells, which it takes as black boxes, so a via that the flow
  puts over a pad is checked by none of its rules. `make pad-drc` runs the kit's main and extra DRC rules on the
  I/O row cut out of the final GDS.
- The command judges antennas on the routed database, where a memory is its abstract, so the wire and the gates
  inside a memory are not counted, and the kit's antenna deck counts a diode on any layer of a net. `make
  strict-antenna` runs a copy of the kit's deck on the final GDS in which a diode counts only from the metal that
  joins it.

Release 2.2's GDS fails both: TV2.a and TV2.b inside its four north and south VDD pads, and a memory input at a
ratio over 200 (run `checks-1`). Release 2.3's GDS passes both (runs `signoff-26` and `release-7`). The verification page, sections Pad ring
DRC and Antennas at the memories, gives what each judges and leaves out.

## Test command

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants checks, the bench at four filters,
the flow through global placement, the sign-off command's early check of the constraints on the placed database,
the floorplan check with its three negative runs (a moved macro, a shrunk core, a TopMetal2 line beside a strap),
the pinout check against the specification with its negative run (two pads swapped), and the ring handshake's
reset sweep with its three negative runs (`make handshake-sim`, an acknowledge cleared by the ring reset pin, reply
registers cleared by the core reset, the acknowledge judged straight from its synchronizer). It took 22 minutes
(`.ci/run` in a clean clone of commit 12c94cc with an empty HOME, 1,315 s), and 17 minutes at commit a538a1c
(995 s, beside a sign-off run and the kit's extra DRC rules); the project's CI passed it in 855 s at the landing of
commit 9aa8331. The goals wait for `make signoff`, since the die-area goal needs the layout.

`make signoff` builds every stage to the GDS, including the timing round (`make eco`, which first runs the
sign-off command's parasitics and slack checks on the routed database) and the sealed and filled layout (`make
layout`). It then runs the whole sign-off of `signoff/anafi_lar.toml` and the project's own checks, each with the
negative runs that must fail: the floorplan check on the placed and the routed database, the spare-cell check, the
scan shift simulation on the final netlist, the four-state simulation in every mode, the clock report in every
mode on sign-off's parasitics, the core reset release band, the pinout, the fill-coupling bound, the IO supply
estimate and the bench at four filters. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. After `make
signoff`, `make views` writes the hand-off views with a timing model for every mode and corner, and `make
views-check` reads them back. The kit's extra DRC rules run apart, with `signoff run signoff/anafi_lar.toml -D
decks=extra --only drc`, since they take hours on one thread.
