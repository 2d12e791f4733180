ECO 1
=====

ECO 1 added the per-pseudo-channel PEAK clear to release 1.1's routed
database and made release 1.2. Release 1.3 and later carry the PEAK clear in
``rtl/`` and ``tb/`` and are built from RTL, so nothing here is part of the
build, the checks or CI.

The files are kept as they were at commit c163a0e, the commit of release 1.2,
and they run only in a checkout of that commit. There they sit at these paths:

.. list-table::
   :header-rows: 1

   * - here
     - at c163a0e
     - contents
   * - ``rtl.patch``, ``bench.patch``, ``design.json``
     - ``eco/eco1/``
     - the RTL change, the bench cases and the bench's sign-off description
   * - ``faults/``
     - ``eco/eco1/faults/``
     - planted faults of the patched copy
   * - ``flow/eco1_*``
     - ``flow/``
     - cone copy, legalization, held-wire route, splice and checks
   * - ``mk/eco1.mk``, ``mk/eco1_sim.mk``
     - ``mk/``
     - the ``make eco1`` stage and the patched bench
   * - ``signoff/*.toml``
     - ``signoff/``
     - the ECO's sign-off configuration, frozen table and faults

The build and its outcome are in ``runs/release_1_2.rst``.
