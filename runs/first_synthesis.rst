First synthesis
===============

The top first elaborated with every unit and all nine SRAMs, and we synthesized it at the slow corner
against the functional constraints, once with the planned 64 add-compare-select units and once with 32.
Both builds are the same RTL otherwise.

.. list-table::
   :header-rows: 1

   * - ACS_UNITS
     - Cells
     - Buffers and inverters
     - Logic cells
     - Flops
     - Area with SRAMs (mm2)
     - Slack estimate (ns)
   * - 64
     - 44,913
     - 7,514
     - 37,397
     - 6,253
     - 1.860
     - +0.20
   * - 32
     - 41,425
     - 7,696
     - 33,727
     - 6,364
     - 1.828
     - +0.18

The cell counts include the nine SRAMs and two tie cells. Logic cells leave out buffers, inverters and
ties, as the sign-off's size figure does. Both builds meet the synthesis estimate at clk_dsp, whose
latest path is the derotator's step multiply at 64 units and the halved path-metric array at 32.

- Both counts lie above the planned 31,000 cells and well inside the limit of 62,000. ACS_UNITS = 32
  comes nearer, by 3,670 logic cells, and keeps the decode schedule. It also adds 111 flops, which
  hold the second half of the path metrics.
- The flops fit the scan budget of 8,400 with 12 chains of at most 546.
- The synthesized standard-cell area is 0.665 mm2 at 64 units, against the plan's estimate of 0.65.

The flow runs at ACS_UNITS = 64 until the parameter is settled. A second synthesis of later RTL gave
44,164 cells and 6,313 flops at 64 units.

Choice of ACS_UNITS
-------------------

We set ACS_UNITS to 32, the value whose first synthesis came nearest the planned 31,000 cells (41,425
cells, 33,727 of them logic, against 44,913 and 37,397 at 64). The decoder's unit testbench measured
390,281 clk_fec cycles a frame at 32 units against 390,056 at 64, so the schedule does not move. The
synthesis estimate of slack is +0.18 ns at 32 units, on the halved path-metric array; the next
placement is read for that path in particular.
