First placements
================

Both runs went through ``make place`` (floorplan, scan swap, timing-driven
global placement, chain stitching, repair_design, repair_timing with the
60 ps placement margin, detailed placement) on 4 threads. Timing is at the SS
corner with 5% OCV, 10% derate on the macro, 40 ps setup uncertainty and
ideal clocks.

Run A, 48 entries, 240 x 150 um core
------------------------------------

The first outline, sized from the plan's 7,000 um2 of logic (190 x 119 um),
could not hold the netlist: global placement reached a density of 0.78
against its target of 0.62 and detailed placement stopped with DPL-0036. The
core was sized again from the 14,000 um2 that a trial placement measured.

::

  worst slack max -94.71
  tns max -114626.02
  u_core_reset.stage2$_DFF_PN0_ -> u_fill_buffer.u_valids.u_ram   -93.7

The worst paths all started at the core reset synchronizer, whose output
reached about 17,000 flops and every macro enable through a chain of 25
buffers (600 ps) before any logic.

Fix. Each core unit now takes its reset from a register of its own
(``rst_alloc``, ``rst_entries`` and so on in ``voghera_mshr``), kept apart in
synthesis. The edge units keep the direct reset, so the ports still go idle
as soon as a reset is asserted, and the core follows one cycle later.

Run B, 32 entries, 212 x 132 um core
------------------------------------

With the edge units gated, the entry count set to 32 (see the first
synthesis record) and the reset distributed, the core was sized from
10,600 um2 of cells (about 9,900 um2 expected after repair plus 700 um2 of
hold buffers).

::

  worst slack max 20.01
  tns max 0.00
  u_l2_if.u_req.skid_valid$_SDFF_PP0_ -> u_alloc.r2_victim_hit$_DFF_P_   20.0
  u_fill_path.f1_half$_DFF_P_ -> u_fill_path.engine_entry[3]$_DFFE_PP_  37.9

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - core (um)
     - cells after repair
     - utilization
     - setup WNS (ps)
     - setup TNS (ps)
     - SLVT share
   * - A
     - 48
     - 239.8 x 149.9
     - 84,749 (placed, taps included)
     - 0.506
     - -94.7
     - -114,626
     - 2.0%
   * - B
     - 32
     - 211.7 x 132.3
     - 62,136
     - 0.529
     - +20.0
     - 0
     - 3.5%

Run B meets the placement target (no worse than -62 ps) with 20 ps to spare
on top of the 60 ps margin. Hold is not repaired before the clock tree and
reads -14 ps with ideal clocks. The worst remaining paths run from the
request input register through the victim compare into R2, and from F1 into
the return engine's registered pick.
