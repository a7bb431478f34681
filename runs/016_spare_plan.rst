Run 016: spare plan of release 1.3
==================================

Release 1.3 is the 133 MHz grade with spare cells, so that a change found
after the base layers are made can be made in the metal layers alone. The
plan below was fixed from the grade's netlist and placement (runs 014 and
015) before any change was known. Its settings are in
``flow/settings_133_spare.tcl`` and its cost is printed by
``scripts/spare_cost.py`` from the slow corner's Liberty areas.

Mix
---

The grade's final netlist (``build/g133/flow/final.v`` of run 015, 47,586
cells) uses these functions most, drive strengths added together:

================ ======= =====================================================
Function         Cells   In the mix
================ ======= =====================================================
a22oi            5,111   one a cluster
inv              5,459   four ``inv_1`` and two ``inv_2`` a cluster, two a group
o21ai            4,712   one a cluster
sdfrbp (scan)    4,365   two ``sg13g2_sdfrbp_1`` a cluster, one a group
nand2            4,065   one a cluster and a group
buf              4,914   four ``buf_1`` and two ``buf_2`` a cluster, one a group
nor2             2,998   one a cluster and a group
a21oi            2,810   one a cluster
xnor2            2,138   one a cluster
nand2b, nor2b    2,875   none, an inverter and a NAND2 or NOR2 make either
xor2             1,110   one a cluster
a21o, and2, or2  2,424   none, a gate and an inverter make each
a221oi             647   none
nand3              509   one a cluster
nor3               232   none, so that 24 clusters and 10 groups fit the cap
mux2                 6   one a cluster, since a 2:1 mux makes any function of two inputs
================ ======= =====================================================

The flop is the design's own scan flop with reset, so a spare register can
later join a chain or take a reset like every other register.

Ties
----

Every input of a spare is tied low: the logic inputs, and the flop's clock,
data, scan data and scan enable. The flop's ``RESET_B`` low holds its reset
asserted, so its output is defined in every simulation, and its clock low
makes it no clock sink. Outputs are left open. A tie net serves at most eight
pins, the library's ``default_max_fanout``, so a cluster needs six
``sg13g2_tielo`` for its 46 tied pins and a channel group two for 12.

Cost
----

``python3 scripts/spare_cost.py flow/settings_133_spare.tcl
$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
--clusters 24 --channel-groups 10 --core-area 2763835.6
--start-utilization 53.09``::

    spare_cluster_mix: 46 tied pins, 6 ties, 364.66 um2 a group, 24 groups, 8751.8 um2
    spare_channel_mix: 12 tied pins, 2 ties, 116.12 um2 a group, 10 groups, 1161.2 um2
    spare area 9913.0 um2 (cap 10000.0), starting utilization 53.09% -> 53.45%
    SPARE COST PASS

The grade starts at 53.09%, so the band of 53% +/- 0.5 leaves 11,330 um2
and the cap of 10,000 um2 binds first.

Count and pitch
---------------

Clusters stand on a regular grid centred on the core, 30 um in from its
edges. A grid point inside a macro or its 20 um halo gets no cluster. Any
other point takes the nearest free place within 100 um. The grid aliases
with the two macro columns, so the count does not fall steadily with the
pitch. The spare stage gave these counts with only the pitch changed:

============== ============ ====================== =============
Pitch (um)     Grid points  Clusters (outside      Spare area
                            macros and halos)      with groups
============== ============ ====================== =============
200 x 200      72           37                     14,654 um2
225 x 225      55           24                     9,913 um2
250 x 250      50           29                     11,736 um2
275 x 275      45           35                     13,924 um2
300 x 300      32           14                     6,267 um2
============== ============ ====================== =============

225 um is the finest of these pitches under the cap. The next one under it,
300 um, leaves 14 clusters and wide gaps.

A channel is the space in front of a macro's pins, up to the next macro of
its column or the core's edge. There are five: south of S0 and of A0, and
between S1 and S2, S3 and S4, and A1 and A2. Each has a group at both ends,
in the rows between the read-register zones and the pin front.

Keep-outs
---------

No spare stands in a macro or its halo, in the read-register zone in front
of a macro's DOUT pins (four rows and one more, the macro's width with its
halos), on a read register, or in the 30 um band in front of the pins on the
west, east and south edges.

Distances
---------

Measured by the spare stage on the legalized global placement (``make
g133s-spares``, ``build/g133s/flow/3_spares.log``), from every logic cell's
centre to the nearest spare of each kind, in Manhattan distance:

================================== =========== ============================================
Kind                               Worst (um)  Where
================================== =========== ============================================
flop, inv_1, buf_1, nand2, nor2    431 to 457  north of S4, at x = 490 um (``rebuffer7350``)
every other kind                   637 to 658  south of A0, at x = 1,750 um
================================== =========== ============================================

Both places lie outside the grid's reach. The strip north of S4 (y 1,074 to
1,185 um) falls between grid rows, and the middle of A0's south channel is
390 um from either channel group, with the nearest cluster further off. In
the middle of a channel between two macros the nearest group stands 350 to
390 um away. A change there takes a longer wire or a kind from a group, and
the record of the closure gives the final figures.

Left out
--------

Fill and decoupling cells are not spares. Spares of the clock gate
(``sg13g2_slgcp_1``) and of wider buffers were not planned, since the cap
leaves no room and a clock change needs the tree as well.
