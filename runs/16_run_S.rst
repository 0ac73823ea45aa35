Run S: full rebuild with the trunk rule at legal widths
=======================================================

Run S is ``make gds THREADS=8`` from an empty build folder on a clean
checkout. Synthesis to placement ran on commit 1c4e963; the checkout was
brought to 948685d before the tree stage began, and that commit changes
only the tree stage's inputs (``flow/cts.tcl``, ``blocks/voghera_mshr/clock.tcl``)
and documents, so the stages before the tree had the same inputs at both
commits and every stage ran on the inputs of 948685d. The RTL is that of
4b0baa6.

Cause found in run Q's detailed routing
---------------------------------------

Run Q's route log gives the violations of each pass by kind and layer. From
its fifth pass to its 33rd, every violation it had left (108 to 174) was
"Rect Only" on M5; the first pass already had 303 of them on M5 and 6 on
M6. The clock trunk's rule doubled the wire width on M5 to M7, and twice
the width is not a width that these layers allow: the technology LEF's width
tables step from 0.024 to 0.12 um on M5 and from 0.032 to 0.16 um on M6 and
M7. Run L's tree, whose rule doubled only the spacing, routed clean in
eight passes.

The trunk rule now keeps each layer's own width at double spacing
(``trunk_ndr_width_factor`` 1 and ``trunk_ndr_spacing_factor`` 2 in the
block's clock settings). Run R's global routes, detailed-routed again with
the old rule at 6 threads as a probe, had 342 "Rect Only" violations on M5
and 6 on M6 after the first pass; run S, otherwise the same up to global
routing, had none.

Placement and tree stage
------------------------

Synthesis to placement took 15 minutes. Placement reads +61.4 ps at SS
(placement estimates, worst endpoint a fill-buffer macro's ``wdata_in``) at
a utilization of 0.469. The tree stage took 18.5 minutes and gives the
figures of run R to the picosecond, since only the wire rule changed:
+5.1 ps after hold repair, 1,423 hold buffers, 13,294.5 um2, utilization
0.500. ``make check-clock-tree`` on its database: registers 313.5 to
367.8 ps at SS against 350 (fails), skew 38.7 ps, port spread 26.3 ps,
clock pin slew 40.4 ps at TT, tree 11.1 of 147.0 mW.

Global routing
--------------

Overflow cleared in 11 extra passes; the stage took 27.5 minutes. The
sizing session on the global routes took the worst setup slack from
-113.6 ps to +20.1 ps (TNS 0, on ``u_snoop.s2_entry_match[10]``), at
13,592.4 um2 and a utilization of 0.509. Hold repair at this stage added
618 buffers.

Detailed routing
----------------

Detailed routing ended with no violation after six passes: 43,777
violations after the first, then 9,710, 7,984, 227, 1 and 0. The stage took
93 minutes at 8 threads, with a peak of 18.8 GB. Run Q, with the
twice-wide trunk, had 489 left after five passes and never cleared its
"Rect Only" markers. Wire length is 1,265,930 um, with 1,220,938 vias.

On the flow's own extraction of the routed database (the ECO stage's
first reading, both corners in one session) setup reads -20.0 ps and hold
-2.2 ps, with 800 slew misses and no capacitance miss; the ECO stage
repairs from there.
