# ANAFI-LAR

ANAFI-LAR is the receiver chip of an orbiter's laser altimeter, in IHP SG13G2. An external 8-bit ADC delivers
four samples per cycle on a 32-bit bus at 100 MHz (400 MS/s). The chip removes the background from every
sample, runs six boxcar matched filters over every sample, servos each filter's threshold to a false-alarm
target, finds the echo in a range gate, tracks the range from shot to shot, captures the gate in SRAM and
streams the shot record out between shots. A register ring on its own 20 MHz clock configures it. The chip is
one flat level, `anafi_lar`: a ring of 90 pads around the core `anafi_core`, with nine SRAM macros.

![Routed design](runs/pictures/route.png)

The picture is the final layout of run `signoff-7` in [runs/](runs/index.rst), release 1.2's ECO layout.

**Release 1.2 is commit e1f0a3e**, signed off at its release bars in run `release-3` from a clean clone, which
rebuilt release 1.1 unchanged, applied the ECO and passed the project's own checks. **It adds the clipped-gate
flag** (STATUS bit 6 and record beat 4 bit 14, interface section Clipped gate) as an ECO on release 1.1's layout:
`make` rebuilds release 1.1 from its frozen RTL and scripts, checks it against its checksums, and
`flow/eco_clipped.tcl` adds 19 cells to that database without moving a cell (run `clipped-1`). The RTL and bench
changes are patches in `eco/`, applied to a copy. The sign-off command gives **SIGNOFF PASS** on the ECO's own
configuration (run `signoff-7`), and the project's own checks pass with their negative runs on the ECO layout.
After the release the bench was tightened to the corrected interface and the reset band became an own check; on
the same layout the ECO's configuration gives SIGNOFF PASS again, with all 21 recorded figures unchanged and every
own check passing (run `signoff-9`, commit 9b8a481). `signoff/pending` is empty. The kit's extra DRC rules, which a release's sign-off leaves out above 10,000 cells,
were run with the same command on the release 1.2 GDS after the release and found no marker in any part (run
`decks-2`, 3 h 24 min).

**Release 1.1 is commit a3d6691**, signed off at its release bars in run `release-2`. `make signoff-1.1` runs its
configuration and own checks, which now read the settings shared with the ECO from one file. After that split it
gave SIGNOFF PASS again with every own check passing (run `signoff-8`, commit 6458422), and its record check found
all 21 figures of release 1.1's rows unchanged. Release 1.0 (commit 46fee6b, run `release-1`) is the
layout before the last timing round. The release notes are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Each figure is from run `signoff-7` (commit b50901f records it, on the ECO of commit 692ea9d), the sign-off of
release 1.2's ECO layout, unless the row names another run. Run `release-3` (commit e1f0a3e) gave every figure
of the command's report again on the identical layout, and the same clock and fill-coupling figures.

| target | limit | measured | run |
|---|---|---|---|
| filters (N_FILTERS) | 4 to 6, nearest 32,000 cells | 6 (31,173 placed cells, 23,752 logic cells) | signoff-7 |
| sample rate, sustained workload | at least 400 MS/s | 400.0 MS/s | signoff-7 |
| shortest shot period with readout | | 9,311 cycles | signoff-7 |
| setup, every mode, slow and fast | 0 ns | +0.505 ns (st_bist_done output, slow) | signoff-7 |
| hold, every mode, slow and fast | 0 ns | +0.080 ns (fast), +0.281 ns (slow) | signoff-7 |
| stream outputs, setup slow / hold fast | 0 ns | +1.255 / +0.692 ns | signoff-7 |
| timing with the metal fill as grounded wires (bound) | 0 ns | +0.240 ns setup (func slow), +0.054 ns hold (link and scan, fast) | signoff-7 |
| adc_clk insertion from the pad, every mode | at most 3.5 ns | 2.252 to 2.658 ns slow, 0.973 to 1.199 ns fast | signoff-7 |
| adc_clk skew, every mode (func, link, bist, scan) | at most 0.6 ns | 0.406 ns slow; 0.220 ns fast (func, bist), 0.226 ns (link, scan) | signoff-7 |
| static IR drop at the power-virus power | at most 1.6% | VDD 0.280% (3.36 mV), VSS 0.215% (2.58 mV) | signoff-7 |
| static IR drop, sustained workload | at most 1.6% | VDD 0.221% (2.66 mV), VSS 0.176% (2.11 mV) | signoff-7 |
| power, power virus / sustained workload | | 88.6 / 94.1 mW | signoff-7 |
| global route overflow | 0 | 0 | place-4 |
| router violations, antennas | 0 | 0, 0 | signoff-7 |
| DRC (kit deck and density) | 0 | 0 | signoff-7 |
| LVS | clean | clean | signoff-7 |
| core utilization after routing | 53% | 53.07% (core 1,894.6 x 1,848.4 um) | signoff-7 |
| die area | at most 7,287,500 um2 | 2,750 x 2,650 um = 7,287,500 um2, aspect 1.04 | signoff-7 |
| line and branch coverage | at least 90% | 99.7%, 99.3% | signoff-7 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff-7 |
| DRC, the kit's extra rules | 0 | 0 in every part (the longest, 181 rules, 3 h 14 min flat on one thread) | decks-2 |
| ECO: release cells moved or removed | 0 | 0 (frozen ports, pins, pin order, outline, placement, clock tree) | signoff-7 |
| ECO: cells added | at most 52 (twice the resynthesized patch's 26) | 19 | signoff-7 |
| ECO: nets rerouted | at most 99 | 99 | signoff-7 |
| release 1.1 rebuilt unchanged | same checksums | final DEF, final netlist, synthesized netlist equal | release-3 |

The clock figures are late arrivals at every register and memory clock pin that adc_clk reaches in the mode, with
sign-off's parasitics of the corner (`make clock-report`). The command's own clock skew figure, 0.915 ns, sets
early against late arrivals under the derates and adds the uncertainty; the verification page, section Clock
report, explains it.

The IR hot spots of run signoff-3 and their drops before and after, in mV (power virus, then sustained workload):

| hot spot | rail, place | signoff-3 | signoff-5 | signoff-6 |
|---|---|---|---|---|
| V1, clock leaves among the filter 3 running sums | VDD (998, 1,108) um | 3.588, 2.981 | 3.300, 2.612 | 3.300, 2.612 |
| V2, filter 1 running sums | VDD (1,010, 1,221) um | 3.455, 2.833 | 3.342, 2.615 | 3.342, 2.615 |
| V3, clock buffer clkbuf_7_103 | VDD (906, 1,123) um | not in the 20 worst, 2.839 | 3.317, 2.656 | 3.317, 2.656 |
| G1, peak detector filter 3 | VSS (1,243, 1,270) um | 2.823, not in the 20 worst | 2.304, 1.799 | 2.303, 1.799 |
| G2, filter 5 differences | VSS (831, 945) um | 2.816, 2.468 | 2.393, 2.047 | 2.393, 2.047 |
| G3, filter 2 prefix registers | VSS (959, 968) um | 2.808, 2.405 | 2.322, 1.937 | 2.322, 1.937 |

Every hot spot fell, by 0.11 to 0.52 mV, after the TopMetal2 pitch over the core was halved and the clock buffers
were kept apart (signoff-5); the last timing round's hold buffers left them unchanged (signoff-6), and so did the
ECO of release 1.2 (signoff-7, within 0.001 mV, `runs/ir/signoff-7_hot_spots.csv`). The worst VDD
drop fell less (3.59 to 3.36 mV), since the added straps hardly moved the mean drop (run signoff-5 says more). IR
maps of both workloads and their worst nodes are in [runs/ir/](runs/ir).

## How the layout is built

The die (2,750 x 2,650 um) is set by the pad ring and the core (1,895 x 1,850 um) by the cells and memories,
with the spare width in the west gap (`flow/outline.mk`). The flow builds the pad ring, memories, power grid,
scan chains, clock trunk and delay chains from the hooks in `flow/`, balances the clock gates and the ring clock
mux's scan input against the `adc_clk` tree, keeps clock buffers apart, and routes with keep-outs beside the wide
TopMetal2 supply shapes. A timing round on the routed database (`flow/eco.tcl`, flow variant `eco`) reads the
sign-off command's own parasitics for each corner, sizes near-critical setup paths and drivers over their limits,
repairs slew and capacitance, then repairs hold in each of the four modes, last so that no later change speeds a
repaired path up, reroutes the changed nets, removes pad stubs that miss their ring rail and connects every supply
pin. `flow/finish.sh` adds the kit's seal ring and the project's density fill
(`flow/fill.py`) to the GDS. The design is flat, so no flat timing across a hierarchy applies.

Release 1.2's ECO (`flow/eco_clipped.tcl`, flow variant `clipped`) starts from release 1.1's final database. It
finds the nets that it joins by query, adds its 19 cells as named instances over fillers that each covers
exactly, joins each new register to the nearest clock leaf, scan enable and reset nets with fanout to spare,
stitches it into a scan chain between two flops of the ungated `adc_clk` tree so that the chains stay within one
flop, times every endpoint that it changes, reroutes the 66 nets whose pins changed and connects the supplies. It
saves a database after each step, and `flow/finish.sh` seals and fills its GDS as for release 1.1.

## Closed and open

Closed for release 1.2: the clipped-gate flag in the interface, the specification and the review table (E1 to
E9), the RTL and bench patches in `eco/` with the bench run `saturation`, the ECO on release 1.1's final database
with no cell moved (run clipped-1), its own sign-off configuration with the frozen table and its targets (run
signoff-7), the project's own checks with their negative runs on the ECO layout, the hand-off views of the ECO
layout (run views-3), and the cycle counts that the tests of mutants 3 and 91 check, now stated in the interface
(sections Core reset release and Memory BIST).

Closed for release 1.1 and kept: the core at 53% utilization inside the pad-bound die; `adc_clk` insertion and
skew measured and met in every mode on sign-off's parasitics; the timing round judged on sign-off's parasitics,
with hold repaired last (run eco-14); the density fill's coupling bounded with every bound positive (+0.054 ns at
worst, runs signoff-6 and signoff-7); the per-macro BIST result shown by the bench run `bist_macros`; the floorplan
check's utilization and TopMetal2 parts each seen to fail; the four-state simulation in every mode; the pinout
generated from the layout and checked against the specification.

Closed after release 1.2: the kit's extra DRC rules on the release 1.2 GDS, every part with no marker (run
decks-2), which empties `signoff/pending` again; `make signoff-1.1` after the configuration split (run
signoff-8); the core reset release band, now an own check (run band-1). The weaknesses below stay.

## Known weaknesses

- The density fill's coupling is bounded, not signed off: `make fill-coupling` extracts the final database with the
  fill as grounded wires and takes each mode and corner's largest endpoint loss from sign-off's worst slack. The
  least bound is +0.054 ns (hold at fast in link and scan, where `scan_in[0]` loses 0.025 ns into the head of chain
  0), on release 1.1's layout and on the ECO's alike. Front-end fill, crosstalk and the typical corner are not
  measured.
- The worst hold path (the servo's shot threshold into history 1's `A_DIN[42]`) reads 0.020 ns below the timing
  round's 0.1 ns margin at sign-off, since the round only estimates the wires of the nets it changes.
- The added TopMetal2 straps and the clock-buffer padding lowered every hot spot but not the mean drop. 138 pairs
  of clock buffers still share a rail, and the worst nodes of three hot spots are still clock buffers.
- The floorplan hook still draws stubs for the first pad of the north and south edges, west of the ring's end;
  the timing round removes them (run signoff-4).
- The timer reads a clock gate with GATE held low as shut even when its SCE opens it. The scan-mode constraints,
  the clock report and the timing round therefore hold GATE at 1 on the link check and memory BIST gates.
- The hand-off timing models cover functional mode only (run views-2).
- The sustained workload draws more power in all than the power virus (94.1 against 88.6 mW), in the pads,
  which the ir check leaves out. The pad ring's own supplies (IOVDD, IOVSS) are not analysed.
- Mutants 16 and 92 survive. They are argued equivalent at the pins in the verification page, section Mutant
  survivors, since the sign-off command cannot use the interface's rules on mode changes and resets.
- The band after the core reset release in which a `ring_clk` edge may go uncounted is checked at the pins by
  `make reset-band` (run `band-1`: 1.866 to 3.297 ns at slow, under the interface's 4 ns), but without clock jitter
  or the board's skew between the two clock pins. Release 1.1's bench still expects the one trial inside it
  (lead 15) executed.
- The ECO's new registers take their scan neighbours from release 1.1's chains: header flag 14 sits 135 um from
  the flop it feeds in chain 0, since chain 0 had to take one of them to keep the chains within one flop. Its
  shift paths meet hold, since sign-off's worst hold slack (+0.080 ns at fast) is still on release 1.1's path.
- `flow/fill.py`'s worker pool hung once in the ECO's seal and fill stage (run clipped-1), with no CPU time for
  14 minutes, and passed when run again. The cause was not traced, and the stage has no time-out.
- The ECO script repeats the timing round's supply connection step, since the round's script is frozen with
  release 1.1.
- The interface gives a ring command's final reply no least latency, so the bench's short-frame trials accept
  either a refusal or an execution. On release 1.2 all three were refused or answered none; the executed branch
  ran only on a faster variant of the RTL. The trial after a history read cannot show that the read still
  executes, since a read leaves nothing at the pins.
- A frame still shifting when the ring side leaves reset (interface, section Register ring) rests on reading the
  RTL; no bench run sends one.
- Beat 4 with no detection is compared in the six such records of the tracker run only. That the flags of missing
  filters read 0 needs a build with fewer than six filters, which no run makes. A readout-off shot is skipped at
  one distance only (100 cycles before the last beat), and the check that it sends no record has no negative run.
- The four-state simulation sends no shot or ring traffic, and the kit's SRAM models cannot show an unknown at a
  macro pin.
- The kit's extra DRC rules are left out of every sign-off run, as a release leaves them out above 10,000 cells.
  They were run once on the release 1.2 GDS (run decks-2) and need about 3 h 30 min, flat on one thread a part,
  so a later layout change must run them again by hand (`-D decks=extra --only drc`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | testbench, reference model and the memory models with a fault hook |
| `tests/cases/` | generated stimulus with its generator |
| `constraints/` | SDC, one file per mode and the shared constraints |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, their shared settings, locked limits and open items |
| `eco/` | the ECO's RTL and bench patches, its design file, release 1.1's checksums and make targets |
| `doc/` | specification, interface, review table, verification, integration notes, release notes, pinout |
| `runs/` | run table, run records, IR maps and pictures |

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the design off. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit (`$PDK_ROOT`), with KLayout's Python module (`$PYTHON_EXE`) for pictures and fill and NumPy for
the IR maps.

## Test command

    make ci

This applies the ECO's patches to a copy of the RTL and bench (`make eco-src`) and runs the sign-off command's
lock, design, bench, coverage and mutants checks of release 1.2 on it, the flow through global placement of
release 1.1, the sign-off command's early check of the constraints on the placed database, the floorplan check
with its three negative runs (a moved macro, a shrunk core, a TopMetal2 line beside a strap), and the pinout
check against the specification with its negative run (two pads swapped). It took 21 minutes (`.ci/run` in a clean clone of
commit 58bd779, with the tightened bench, and an empty HOME; 18 minutes at commit b50901f). The goals wait for `make signoff`, since the die-area goal needs the layout.

`make signoff` builds release 1.1 at every stage to the GDS, including the timing round (`make eco`, which first
runs the sign-off command's parasitics and slack checks on the routed database) and the sealed and filled layout
(`make layout`), and checks its final DEF, final netlist and synthesized netlist against `eco/release_1_1.sha256`
(`make release-check`). It then synthesizes the patched copy (`make eco-synth`), applies the ECO and seals and
fills its layout (`make clipped-layout`), runs the whole sign-off of `signoff/anafi_lar_clipped.toml` and then the
project's own checks on the ECO layout, each with the negative runs that must fail: the floorplan check on the
placed and the routed database, the scan shift simulation on the final netlist, the four-state simulation in
every mode, the clock report in every mode on sign-off's parasitics, the core reset release band (added after
release 1.2, run `band-1`), the pinout and the fill-coupling bound.
In run `release-3` the command's release run and the own checks took 75 minutes on eight threads, after a build
from an empty folder (see its record). Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. After `make signoff`, `make views` writes
the hand-off views of the ECO layout on its parasitics and `make views-check` reads them back. `make signoff-1.1`
runs release 1.1's own sign-off and checks instead.
