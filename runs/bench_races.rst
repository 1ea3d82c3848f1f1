Top-level bench without edge races
==================================

The review of release 1.1 found that the top-level bench raced its own clocks (R-13). It held the three
resets low from time 0, so a two-state simulator saw no falling edge on them, and its neighbours drove
the samples, the AXI4 inputs, dec_ready and the ring on the active clock edge. In RTL simulation a
gated clock rises a delta after the clock it comes from, so a gated register could take an input that
changed on the edge one cycle early. The RTL had been shaped around the first hazard: every clock gate
opens while its reset is asserted, so that a gated register sees its reset at a clock edge. The bench
also started the sample stream as soon as the ring answered the CTRL write, although a write takes
effect up to six clk_ring cycles after its packet, and passed by timing.

Changes
-------

The bench now drives each input at the input delay that the constraints give its port: 3.8 ns on the
samples, 4.3 ns on the AXI4 inputs, 4.0 ns on dec_ready and 14 ns on the ring
(``constraints/samples.tcl``, ``axi.tcl``, ``stream.tcl``, ``ring.tcl``). These agree with the port
budgets of the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - reason
   * - ``tb_samples``, ``tb_dram``, ``tb_stream``: pins follow the model's state at the port's input
       delay after the rising edge, scheduled only when the state changes
     - no edge of the design sees an input move, as the constraints assume. A drive point in every
       cycle made the ring run 28% slower, and a drive point only on a change costs nothing while a
       port is idle
   * - ``tb_ring``: bytes 14 ns after the edge, and a packet sent at once starts at the drive point of
       the cycle in progress
     - the same rule on the ring, with the packet in the first cycle after a ring reset kept
   * - ``tb_dram`` and ``tb_stream`` stay in reset until rst_fec_n has first fallen, and ``tb_handshake``
       judges nothing before that
     - the design runs unreset until the resets fall, and random or unknown outputs then must not
       start bursts in the DRAM model or fail the protocol checks
   * - every reset starts released and falls at 68 ns, and is released 2 ns after an edge of its own
       clock (1 to 3 ns in the reset runs)
     - the reset synchronizers come up released after two edges of their clocks, so the fall of the
       pin reaches every asynchronous reset as an edge. With the pins falling at 10 ns the
       synchronizers still held their zero start value, and the clock gate experiment below failed as
       with the earlier bench
   * - ``bbrx_tb``: settings written while both fast domains are held in reset, stream started once
       STATUS shows both open
     - a domain opens only after the ring has sent every setting and then its marker, so the open
       bits confirm the settings
   * - ``bbrx_tb``: ring run and reset_ring run read CTRL back before their streams, in place of
       eight clk_ring cycles and 500 clk_fec cycles of waiting
     - the reply comes 13 clk_ring cycles after the write's packet, against the six within which a
       write takes effect
   * - ``bbrx_tb``: drive timing check, and ``make -f tools/bench.mk bench-drive-demo``
     - a run fails on an input that changes off its drive point or a reset released within 1 ns of an
       edge of its clock
   * - the long-frame top, ``receive_only_tb`` and ``reset_x_tb``: the same resets and settings
     - they shared the hazards. ``reset_x_tb`` drives no input of its own, its inputs are constant

The confirmation follows the ring notes. A fast domain opens only after its link has carried every
setting and then the marker, so at the start of a run STATUS showing both domains open proves every
setting written before the release. Writes made while a domain is open have no such event, so the two
runs that make them read CTRL back. The ring run measured the reply 13 clk_ring cycles after the idle
cycle that ends the last write's packet, and the ring notes bound a write's effect to six.

Runs
----

Each run of the top bench, built and run by ``make -f tools/bench.mk bench`` in Verilator 5.046,
before the change (release 1.1, commit 2a61771) and after it (commit 0f9fdd4):

=============  ===========  ===========  ===============================================
run            before       after        after, figures
=============  ===========  ===========  ===============================================
workload       pass         pass         390,338 cycles, 91,440 read beats, 4,568 words
dsp            pass         pass         4,320 write beats, 1,001 words
reset_dsp      pass         pass         2,160 write beats
reset_fec      pass         pass         1,440 write beats, 1,454 words
reset_ring     pass         pass         2,880 write beats
stalls         pass         pass         720 write beats, 1,353 words
overflow       pass         pass         10 whole rows before the overflow
ring           pass         pass         2,880 write beats
=============  ===========  ===========  ===============================================

Every figure is the same before and after, and ``frame_decode_cycles`` stays 390,338. All eight runs
also pass in the four-state simulator before and after (``make -f tools/bench.mk bench-four-state``).
With every neighbour moved back onto the clock edge (``input_delay`` 0 in all four), each run gives
the same beats and words and fails only on the drive timing check, 24,116 to 240,843 changes a run, so
the race did not change an outcome in this RTL. ``bench-drive-demo`` fails as it must::

    bench-drive-demo: failed as it must (ERROR drive 46185000: samples changed 0.000 ns after the clock edge, not 3.8)

Clock gates during reset
------------------------

To see whether the RTL still needs its gates open during reset, a scratch copy outside the repository
had the reset term taken out of ``clock_gate`` (GATE driven by the enable alone). No RTL in the
repository was changed.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - run on the scratch copy
     - earlier bench
     - this bench
   * - top bench, Verilator, zero start
     - 4 of 8 fail
     - 8 of 8 pass
   * - top bench, Verilator, random start, seeds 1 and 2
     - not run
     - pass (workload, reset_fec)
   * - top bench, four-state simulator
     - not run
     - 8 of 8 pass
   * - four-state reset check on the RTL
     - pass
     - pass

With the earlier bench the workload, dsp, reset_fec and stalls runs decode every word wrong::

    ERROR 3645096000: workload: word 0 is 984314fb last 0, expected fe1948a7
    ERROR 3645096000: workload: word 1 is 5e693b55 last 0, expected fd2c1bd0

The difference of each word is the descrambler's sequence from its seed 0x3FF (0x665A5C5C, 0xA3452085,
0x408ABEEC for words 0 to 2), so the descrambler starts at 0 instead of its reset value. Verilator
starts every flop at zero, the reset synchronizers included, so with the pins low from time 0 the unit
resets are low from the start and never fall. A flop with an asynchronous reset then takes its reset
only at an edge of its own clock, and the descrambler's gate opens only on a decoded bit. Registers
whose reset value is zero hide the fault, and the descrambler's seed shows it.

With this bench the synchronizers come up released before the pins fall, every unit reset falls, and
every asynchronous reset acts without a clock. Each gated group keeps its asynchronous reset
(specification, Clock gating), and the ring's synchronous clears are terms of their own enables (ring
notes, Clock gating). The runs above found no register that needed a clock during reset. The
four-state simulator treats the start from unknown to 0 as a falling edge, which is why the four-state
reset check passed with the earlier bench too. The gates therefore need not open during reset for any
simulation run here. In the netlist the flops' reset pins act on their level. The synthesized netlist
of the scratch copy was not built, so the equivalence check and sign-off's gate-level runs were not
run without the term.

Sign-off's coverage and mutants
-------------------------------

``signoff run signoff/bbrx.toml --only lock,design,bench,coverage,mutants -j 4`` ran twice on the
changed bench, at commit 8ce8e32 and, with the pins scheduled from one process, at 0f9fdd4. Both runs
passed every check with the same figures:

==============================================  ==========  ===========  ==========
figure                                          bar         release 1.1  this bench
==============================================  ==========  ===========  ==========
lines covered                                   90%         96.6%        96.6%
branches covered                                90%         94.5%        94.5%
mutants caught, all modules                     85% of 30   27           26
mutants caught, control logic                   70% of 20   16           16
``frame_decode_cycles``                         459,999     390,338      390,338
==============================================  ==========  ===========  ==========

Release 1.1's seven survivors survive again, and one mutant that release 1.1's bench caught now
survives::

    note: survivor 2 (all): rtl/cfg_tx.sv:101: u_ring.u_tx_dsp.enable_s stuck at 1 in 'up && enable_s', in the logic of u_ring.u_tx_dsp.link_up

With it the ring side sends the first round after the link comes up before it has seen the receiver
enabled. The receiver captures that round once it is enabled, so every later round moves by about one
clk_ring cycle. In a copy of release 1.1's bench with this mutant the CTRL write took effect 4 to 5
clk_ring cycles after its packet, within the six that the ring notes allow, but after the first sample,
which that bench sent as soon as the write was answered. The mutant was caught only through the race
that this change removes, and no port shows it within the specified latency. The ring's unit bench now
checks the link rule that a request is toggled only after the receiver has been seen enabled, and
fails on the mutant on both links::

    ERROR: tests/unit/ring_tb.sv:90: 540000: dsp link request sent before the receiver was seen enabled
    FAIL ring_tb: 49 errors

``make -f tools/ring.mk unit-ring`` and ``unit-ring-verilator`` pass on the RTL with the check.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - four-state reset on the RTL (``check-reset-rtl``)
     - pass, 276,299 output samples known
   * - four-state reset on the synthesized netlist (``check-reset-netlist``)
     - pass, on a copy of the netlist of the last synthesis in the build folder
   * - four-state reset fail demo (``fail-demo-reset``)
     - fails as it must, 12,013 unknown samples
   * - controllers on the synthesized netlist (``check-occ``)
     - pass
   * - long-frame run (``check-long-frame``)
     - pass, 9,136 words, 1,096,320 write beats
   * - long-frame fail demo (``fail-demo-long-frame``)
     - fails as it must
   * - receive-only bench on the RTL in Verilator, not the own check, which runs the routed netlist
     - pass, 2 symbols in the window, 1,440 soft bytes
   * - ``bench-drive-demo``
     - fails as it must

Simulation time
---------------

The drive points add evaluations of the design. On the first 400 us of the workload run (``valgrind
--tool=callgrind``, ``+watchdog_us=400``) the simulator executed:

=====================================================  ======================
bench                                                  instructions (10^9)
=====================================================  ======================
release 1.1, inputs on the edge                        6.72
drive points, a watcher and a driver process           8.48
drive points, one process (commit 0f9fdd4)             8.10
two processes, without the drive timing check          8.24
two processes, pins written by a clock of their own    8.72
=====================================================  ======================

The machine was shared and loaded throughout, so wall times varied by a third from run to run.
Sign-off's bench check measured 53 and 55 s for all eight runs of this bench and 54 and 65 s for
release 1.1's bench on the same day, against the 27 s that it measured for release 1.1 on a quieter
day, and it notes that above 40 s gatesim and mutants run slower. The long-frame run took 923 s of
CPU time against 519 s for release 1.1's long-frame bench run beside it, about 16 minutes for the
whole check instead of 9.

Not run
-------

- Sign-off's gate-level runs, the scan shift check and the receive-only power on the routed netlist,
  which need the routed layout. The receive-only bench ran on the RTL only.
- The clock gate experiment on a netlist: the scratch copy was not synthesized, so neither the
  equivalence check nor a netlist run was made without the gate's reset term.
- The unit benches other than the ring's, which the change does not touch.
