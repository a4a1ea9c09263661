# ANAFI-LAR

ANAFI-LAR is the receiver chip of an orbiter's laser altimeter, in IHP SG13G2. An external 8-bit ADC delivers
four samples per cycle on a 32-bit bus at 100 MHz (400 MS/s). The chip removes the background from every
sample, runs six boxcar matched filters over every sample, servos each filter's threshold to a false-alarm
target, finds the echo in a range gate, tracks the range from shot to shot, captures the gate in SRAM and
streams the shot record out between shots. A register ring on its own 20 MHz clock configures it. The chip is
one flat level, `anafi_lar`: a ring of 90 pads around the core `anafi_core`, with nine SRAM macros.

![Routed design](runs/pictures/route.png)

The picture is the final layout of run `signoff-3` in [runs/](runs/index.rst), from the flow's final report.

The sign-off command gives **SIGNOFF PASS** on the final layout (run `signoff-3`, 30 checks passed, frozen,
rebuilt, levels and record not applicable), and the project's own checks pass with their negative runs. One
item of the plan stays open in `signoff/pending`: the core utilization is 51.5% against the plan's 53%, because
the south edge's pinout sets the die width. The kit's extra DRC rules were left out, as a release leaves them out
above 10,000 cells.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| filters (N_FILTERS) | 4 to 6, nearest 32,000 cells | 6 (31,153 placed cells, 23,749 logic cells) | signoff-3 |
| sample rate, sustained workload | at least 400 MS/s | 400.0 MS/s | signoff-3 |
| shortest shot period with readout | | 9,311 cycles | signoff-3 |
| setup, every mode, slow and fast | 0 ns | +0.116 ns (st_link_fault, slow) | signoff-3 |
| hold, every mode, slow and fast | 0 ns | +0.029 ns (fast) | signoff-3 |
| stream outputs, setup slow / hold fast | 0 ns | +1.25 / +0.69 ns | signoff-3 |
| adc_clk insertion from the pad | at most 3.5 ns | 2.20 to 2.51 ns slow, 1.00 to 1.17 ns fast | signoff-3 |
| adc_clk skew at the registers | at most 0.6 ns | 0.310 ns slow, 0.168 ns fast | signoff-3 |
| static IR drop at the power-virus power | at most 1.6% | VDD 0.299% (3.59 mV), VSS 0.235% (2.82 mV) | signoff-3 |
| static IR drop, sustained workload | at most 1.6% | VDD 0.248%, VSS 0.206% | signoff-3 |
| power, power virus / sustained workload | | 87.9 / 93.4 mW | signoff-3 |
| global route overflow | 0 | 0 | route-12 |
| router violations, antennas | 0 | 0, 0 | signoff-3 |
| DRC (kit deck and density) | 0 | 0 | signoff-3 |
| LVS | clean | clean | signoff-3 |
| core utilization | 53% | 51.5% | signoff-3 |
| die and aspect ratio | at most 1.3 | 2,750 x 2,650 um (7.29 mm2), 1.04 | signoff-3 |
| line and branch coverage | at least 90% | 99.2%, 98.8% | signoff-3 |
| mutants caught | 26 of 30, 14 of 20 | 27, 18 | signoff-3 |

IR maps of both workloads and their worst nodes are in [runs/ir/](runs/ir).

## How the layout is built

The flow builds the pad ring, memories, power grid, scan chains, clock trunk and delay chains from the hooks in
`flow/`, and routes with keep-outs beside the wide TopMetal2 supply shapes. A timing round on the routed database
(`flow/eco.tcl`, flow variant `eco`) then repairs hold in each of the four modes, sizes near-critical setup paths
and drivers over their slew or capacitance limit at the slow corner's extraction, reroutes the changed nets and
connects every supply pin. `flow/finish.sh` adds the kit's seal ring and the project's density fill
(`flow/fill.py`) to the GDS. The design is flat, so no flat timing across a hierarchy applies.

## Known weaknesses

- The timing round works on the nominal extraction with margins (0.1 ns hold, 0.3 ns setup, 265 fF), and the
  last hold slack at fast is 0.029 ns.
- Fill is added after extraction, so its coupling capacitance is not in the timing.
- The four-state simulation covers functional mode only, and the kit's SRAM models cannot show an unknown at a
  macro pin.
- The sustained workload draws more power in all than the power virus (93.4 against 87.9 mW), in the pads,
  which the ir check leaves out. The pad ring's own supplies are not analysed.
- The stream output routes are not length-matched. Their margins are +1.25 ns setup and +0.69 ns hold.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | testbench and reference model |
| `tests/cases/` | generated stimulus with its generator |
| `constraints/` | SDC, one file per mode and the shared constraints |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table, verification |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the design off. It also
needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit (`$PDK_ROOT`), with KLayout's Python module (`$PYTHON_EXE`) for pictures and NumPy for the IR maps.

## Test command

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow through global
placement, the sign-off command's early check of the constraints on the placed database, and the floorplan check,
which must also fail on a database with one macro moved. It takes about 10 minutes.

`make signoff` builds every stage to the GDS, including the timing round (`make eco`) and the sealed and filled
layout (`make layout`), runs the whole sign-off and then the project's own checks: the floorplan check, the scan
shift simulation on the final netlist, the four-state simulation and the clock report, each with a negative run
that must fail. From a clean clone of commit 3aebeb9 it took 70 minutes on eight threads and gave SIGNOFF
PASS with every recorded figure within 2%, so it runs outside CI. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. `make views` writes the
hand-off views.
