signoff-13: the three repairs laid out, a reply lost to the core reset
======================================================================

The RTL of commit febbe65 (shot 0's window read at its start, RANGE written once per update, both resets crossing
the ring handshake synchronously) was built from synthesis to the sealed and filled GDS with ``make layout`` and
signed off with ``signoff run signoff/anafi_lar.toml`` in the working folder. The timing round moved the BIST
gate's clock input one level up, ended three chains on registers with a reset, split three slew violators and
added 73 hold buffers::

    eco: clock gate u_core.u_bist_gate.u_cell clock input moved from clknet_3_3_0_adc_clk_tap_out to clknet_2_1_1_adc_clk_tap_out
    eco: chain to st_bist_done ended on u_core.u_ring_if.command_data\[29\]$_SDFFE_PP0P_ without a reset, now on u_core.u_ring_if.shift_register\[29\]$_DFFE_PN0P_, 110.3 um from it
    eco: 238 new or resized cells
    eco: 475 nets to route again

The command gave 29 passed and two failed::

    FAIL  gatesim      22 of 24 items passed, 639 s
            fail synth/test=resets: fails from seed2: BENCH FAIL: 1 errors, after: ERROR: 5511688000: traffic: SERVO reads 00000000, not a value written since the last core reset
            fail final/test=resets: fails from seed2: BENCH FAIL: 1 errors, after: ERROR: 5511688000: traffic: SERVO reads 00000000, not a value written since the last core reset
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 8994, recorded as 9040 (within 0.02)

The record still held release 2.0's figures, so its miss was expected. The gatesim miss is a design fault. The
RTL bench fails the same way with Verilator seed 2, with or without random initial values, so the netlists were
not at fault. A trace of the run showed a SERVO read taken on the ring side, executed by the core, and its
acknowledge set 7 ns before ``rst_n`` fell. The core reset then cleared the acknowledge and the reply registers.
The acknowledge's 1 had already entered the ring side's synchronizer, which saw it before it saw the core reset,
so the ring side loaded a done reply with the reply registers' cleared data, 0. The synchronous core-reset
crossing of febbe65 opened this window. Before it, the ring side saw the core reset asynchronously, at the same
moment as the core cleared its acknowledge.

The fix (commit f589ba4) takes the core reset off ``status_register`` and ``data_register``, which change only
when a command finishes, so the reply that the acknowledge qualifies is always the command's own. The run
``resets`` then passed with seeds 1 to 10, and ``ring`` and ``modes`` with seeds 7 to 10, all with random initial
values. The layout was built again from synthesis (run signoff-14).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13
   * - setup slack, every mode, slow
     - +0.525 ns (``u_config_regs`` read multiplexer)
   * - hold slack, fast / slow
     - +0.061 / +0.241 ns
   * - power, power virus
     - 90.0 mW
   * - IR drop, power virus
     - 0.287% (3.44 mV)
   * - cells, placed / area
     - 32,625 / 589,183 um2, utilization 53.18%

Own checks on this layout
-------------------------

The floorplan, spare, scan shift, four-state, pinout and clock checks passed with their negative runs. The reset
band could not be measured at first, since the core reset now reaches the ring side's synchronizer as data and
the script looked for recovery paths. It now times setup and hold at the first flop's data input: 2.629 to
3.562 ns at slow, under the interface's 4 ns. The fill-coupling bound passed here, with +0.091 ns for setup at slow
and +0.046 ns for hold at fast at worst.

The largest loss to the fill, 0.388 ns (0.434 ns scaled to slow), was on the read multiplexer path from
``command_address[1]`` to ``data_register[12]``, which has 1.741 ns of slack. The multiplexer gathers registers
from the whole core, and its long nets hang on placement buffers of size 1 and 2, each of whose loads the fill
raises by 3 to 18%. The launch clock's branch also came 0.093 ns later with the fill. Release 2.0's loss at
``lead[13]`` (0.474 ns) was likely of the same kind but was not traced on that layout.

Nothing of the kit's extra DRC rules was run on this GDS to the end. The run started beside the sign-off was
stopped when the reply fault sent the design back to synthesis.
