release-3: release 1.2, rebuilt from a clean clone and signed off at the release bars
======================================================================================

Release 1.2 is commit e1f0a3e. Its layout was built from an empty build folder in a clean clone: ``make
clipped-layout release-check``, on eight threads, rebuilt release 1.1 from its frozen RTL and scripts, checked it
against ``eco/release_1_1.sha256``, synthesized the patched copy, ran the ECO and sealed and filled its layout.
The clone was taken at commit 1a1384d, and the build started at 05:26. A ``pkill`` pattern in the working session
also matched the clone's ``make`` and stopped it; the detailed route that was running finished at 06:19, and
``make`` was started again in the same folder at 06:42, from the routed stage, and ended at 07:45. No stage before
detailed route ran twice. The release check printed::

    37746ffc5ccd2404f13c03f9d79fb8b3fc342f7dd68d8a4764817c78b1005370  final DEF
    5bc8962cdcb63e4bdf35390beeeae94f26299374158f7b990740906b0065568d  final netlist
    8794b7b8934477fd180c57544d4460495f9f37b1adc44ad59f616d8d8429d1b7  synthesized netlist without source attributes
    release-check: release 1.1 rebuilt unchanged

These are the checksums of release 1.1's build in run release-2 (commit a3d6691), whose DEF and netlists equal
the working build's. The ECO's final DEF and netlist in the clone are byte-identical to those of run clipped-1 in
the working build, and the ECO's log gave the same lines (19 cells added, 98 fillers removed, chains of 1,135,
1,136, 1,135 and 1,135 flops, 66 nets routed again, worst setup +5.004 ns and hold +0.175 ns on its own check).

The clone was then moved to e1f0a3e, which changes records, documents, the ECO's sign-off configuration and
``runs/signoff.csv`` but no flow input, and ``make signoff SIGNOFF_ARGS=--release`` ran there. Every stage's
content stamp matched::

    eco round is up to date
    layout is up to date
    patched sources are up to date
    patched synthesis is up to date
    clipped-gate ECO is up to date
    clipped-gate layout is up to date

The command ran in full on the ECO's configuration with the release bars::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        81 of 81 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1472 s
    PASS  lvs          26 of 26 items passed, 2384 s
    PASS  drc          3 of 3 items passed, 2466 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 562 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS anafi_lar-clipped: 31 passed; not applicable: lock, rebuilt, levels

The lock check is not applicable in the clone, which has no lock folder beside it; it passes in the working
checkout (run signoff-7). ``signoff/pending`` is empty. The record's 21 figures lie within 2% of the rows that
signoff-7 wrote.

The project's own checks ran on the ECO layout in the same target, each passed, and every negative run failed as it
must. ``make`` exited 0 after 75 minutes in all (07:45 to 09:00), beside the extra DRC rules of run decks-1:

- floorplan: 51.01% placed, 53.07% routed, and the moved macro, the shrunk core and the TopMetal2 line each failed
  on their own item,
- scan shift through the four chains of 1,135, 1,136, 1,135 and 1,135 flops, capture and unload, the exit to
  functional mode, and the final netlist with chain 0 broken found,
- four-state simulation: no output unknown in func, link, bist and scan, and ``ring_dout`` unknown in all four
  with its reset tied off,
- clock report on sign-off's parasitics of each corner: ``adc_clk`` 2.252 to 2.658 ns at slow and 0.973 to
  1.199 ns at fast, skew 0.406 ns and 0.220 to 0.226 ns, in every mode; the delayed register found in func and,
  for the ring register, in scan alone; release 1.1's extraction before its timing round refused on 149 partly
  annotated drivers,
- pinout: 90 pads in the specification's order, and two swapped pads found,
- fill coupling: every bound positive, the least +0.054 ns (hold at fast in link and scan), and the negative run
  failing on setup in func at slow.

The only change that the run left in the clone's working tree is the first line of ``doc/pinout.csv``, which now
names the ECO's database as its source; the pads and their places are unchanged. That line is committed after
this run.

Every figure of the command's report equals signoff-7's, apart from the bench's simulation time (17.0 against
16.2 s), so the README's targets table holds for this run too.
