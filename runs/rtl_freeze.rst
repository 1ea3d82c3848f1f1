RTL freeze
==========

We froze the RTL at commit 93de12d, the last commit that touches ``rtl/``. It sets ACS_UNITS to 32
(``runs/first_synthesis.rst``). From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

The first full pass to a routed database, route-3 (``runs/signoff_1.rst``), gives the figures from which
the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
   * - die (um)
     - 2,920 x 1,460, 4.263 mm2
   * - core (um)
     - 2,849.8 x 1,383.5, 3.943 mm2
   * - standard cells without fill (mm2)
     - 0.865
   * - SRAMs (mm2)
     - 1.195
   * - utilization, cells and SRAMs over the core (``scripts/utilization.tcl``)
     - 52.24%

At 52% the same cells and SRAMs need a core of 3.962 mm2. With the ring and the margins of route-3
(70.2 um in x and 76.5 um in y between die and core) a 2:1 die of 2,926.56 x 1,463.28 um (4.282 mm2,
on the 0.48 um grid) gives 52.0%. That outline is 6.6 um wider and 3.3 um taller than route-3's.

Route-3 was built on the first outline and its sign-off run was already under way at the freeze, so
the routed block still sits at 52.24%. The larger outline goes into the floorplan settings with the
next layout run; until then the 0.24-point excess stands in ``signoff/pending``.

Route-4 carries that outline and measures 51.96% (``runs/closure.rst``).

Change after the freeze
=======================

One change entered the RTL after the freeze, at 5a61a5e. The FFT's symbol buffers take one packed
write-request register per buffer, feeding both banks, in place of one register per bank. Both banks of
a buffer always took the same request, and the register-by-register RTL check could not pair the four
registers of the unpacked array with the netlist's (``runs/closure.rst``). The change removes two
registers and no function. The FFT unit test, lint, the bench, the equivalence check and the rtl check
pass on it. Sign-off counted 42,813 synthesized cells on route-3 and 42,748 on route-4.
