Runs
====

Each row is a flow run that decided something. Slack is at SS with 5% OCV
and 30 ps setup uncertainty, on ideal clocks before the clock tree and on
the propagated tree after it; a routed row gives the extracted figure. Hold
is at FF with 8 ps uncertainty. Hold, overflow and DRC are not measured
before the stage that first gives them. Area is the standard-cell area of
the level's own cells, without fill and decap.

=========== ======== =============== ======== ========= ====== ======== ===== ========== ===================
Level       RTL      Stage reached   WNS ps   TNS ps    Hold   Overflow DRC   Area um2   Record
=========== ======== =============== ======== ========= ====== ======== ===== ========== ===================
mxu_tile    961ea38  placement       -47.3    -855.5    open   open     open  7,000      mxu_tile_place
mxu_tile    20256f2  placement       +21.6    0         open   open     open  7,031      mxu_tile_place
mxu_top     50989bf  placement       -16.8    -100.3    open   41,018   open  open       mxu_top_place
mxu_top     50989bf  placement       +11.0    0         open   open     open  open       mxu_top_place
mxu_tile    20256f2  GDS             +8.0     0         +6.5   0        0     7,533      mxu_tile_route
=========== ======== =============== ======== ========= ====== ======== ===== ========== ===================

The first tile row is the run whose worst paths (the shadow's set selects
into the residue adders) led to the carry-save residue terms and the early
decode of the drain and set selects in the tile RTL. The second is the
current tile. The first top row was repaired to zero slack and lost 17 ps
in legalization, so the second was repaired 20 ps past zero. The overflow is a count of gcell
overflows from a scratch global route of the first placed top, which showed
that the strips are too narrow for the tile shape. The top's own area is not yet in
its record.

The last tile row is the reshaped tile taken to GDS; its DRC figure is the
router's marker count, and sign-off's own DRC and LVS are in
signoff_tile.rst.
