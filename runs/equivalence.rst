Equivalence of the placed netlist
=================================

CI proves the placed netlist (scan flops, stitched chains, repair buffers) equal to the RTL in one job,
with scan_en held low and scan_out taken off both designs. The synthesis stages guide the search.

.. list-table::
   :header-rows: 1

   * - Job
     - Settings
     - Verdict
     - Time
   * - RTL against placed netlist
     - ``golden_x: free``, no reset named, no hints
     - no answer, no relation between the registers
     - 6 min
   * - RTL against placed netlist
     - ``golden_x: free``, resets named, hints of an older synthesis
     - no answer, budget used up (569 registers without a partner)
     - 13 min
   * - RTL against synthesized netlist
     - ``golden_x: dont_care``, ``unset_registers: chosen_after_reset``, resets named, hints
     - equivalent
     - 70 s
   * - synthesized against placed netlist
     - registers paired by name, strict
     - equivalent
     - 45 s
   * - RTL against placed netlist (CI)
     - as the third row
     - equivalent
     - 2 min

The reference holds values that the RTL leaves unknown (a constant x and reads past the end of an
array), which the reference's findings name, so an x of the RTL may take any value. Registers without
a reset (wide data pipelines) may take the value that suits after the reset has been seen. Both keys
weaken the claim, and the verdict line names them::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
  registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts
  from a reset ... golden_x: dont_care ... unset_registers: chosen_after_reset ... control_rule: off
  (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 9

The second row failed for a reason of its own: its hints came from a synthesis of older RTL than its
reference. The Makefile now takes reference, hints and netlist from one build. Shift and capture
behaviour are not compared, since scan_en is held low, and glitches on clocks and resets are not
looked for.
