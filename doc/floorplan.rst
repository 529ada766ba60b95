Floorplan
=========

The committed flow places every cell freely. ``FLOORPLAN`` is empty in
``flow/settings.mk``, so ``flow/pnr.sh`` gives nextpnr-ecp5 no ``--pre-place``
script, and apart from the pins of the LPF the static placer chooses the site
of every cell. The release flow (``flow/release.sh``) places and routes every
seed through ``flow/pnr.sh`` in the same way.

``flow/floorplan.py`` offers two arrangements, chosen by ``FLOORPLAN_LAYOUT``.
You apply one by setting ``FLOORPLAN`` to ``flow/floorplan.py``, and
nextpnr-ecp5 then runs the script after packing. The script binds block RAMs to
fixed sites and creates regions with ``ctx.createRectangularRegion`` and
``ctx.constrainCellToRegion``.

``tiles``, the script's default, binds only block RAMs. The block RAMs of lane
2r go to the left half of block-RAM row r (x 4 to 61) and those of lane 2r + 1
to the right half (x 63 to 120), placed outward from the middle of the half, so
that each lane's logic gathers in a tile of its own around them. Every logic
cell, the memory channels, the network block and the core block are left to
the placer, and the static placer accepts this.

``bands`` is the earlier arrangement described under Regions of the bands arrangement below: logic
regions for the memory channels and the network block, and each lane pair's
reorder-buffer halves spread along one block-RAM row. With its logic regions
the static placer did not finish legalising, and with only its block RAMs
bound each lane stretched across its row.

The tiles arrangement was placed and routed beside the free placement on the
same netlists and seed (``runs/pnr_full_7.md``). Its placement estimate of
core_clk was higher (76.9 against 57.4 to 68.4 MHz on round 1), but its route
was the slowest of the round and had not finished when the run was recorded, so
no routed figure decides for it yet. Until one does, the free placement stays in
the flow. The placement of the one route of that attempt that finished is in
``runs/placement_routed_5b3cc40_seed3.png``.

Release placement
-----------------

The release run of commit db1724c (``runs/release_1.md``) used the committed
flow, so it applied only the LPF's pin locations and clock constraints and left
every logic cell, block RAM and global buffer to the placer. Of its four seeds
only seed 4 finished routing, and its placement picture is
``runs/placement_release_db1724c_seed4.png``. Its longest core_clk path runs from
the descriptor RAM to the scheduler, 6.2 ns of it routing. The tiles arrangement of ``flow/floorplan.py`` ran beside
the release on seeds 1 and 2 and did not finish router1 within the same time.

The die
-------

Coordinates are those of nextpnr's grid for the LFE5U-85F: columns x from 0 to
126 and rows y from 0 to 95, with the I/O ring on the outside. Logic tiles
occupy x 2 to 124 and y 2 to 93, eight LUTs and eight flip-flops each. There is
no logic tile in the block-RAM rows (y 22, 46, 70 and 82) or in the multiplier
rows (y 10, 34 and 58). Each block-RAM row holds 52 DP16KD sites between x 4 and
x 120, 28 of them left of the centre gap (x 64 to 69) and 24 right of it. These
figures come from nextpnr's own device database, read with a ``--pre-place``
script. The SDRAM pins of channel 0 lie in the left I/O column between rows 11
and 89, those of channel 1 in the right column, and the RGMII pins of ports 0
and 1 in the top row at x 18 to 65 and x 69 to 85.

Regions of the bands arrangement
--------------------------------

A cell takes the first rule whose pattern matches its name and whose cell types
include its own. Cells of a carry chain follow the rule of the chain's first
cell, so a chain is never split between regions. Cells that no rule takes are
placed freely. Block RAMs are not left to the placer inside their region: the
script binds them to fixed sites, nearest the middle row of the region and then
from the left, in the order of their names. With one-row regions alone, the
static placer kept a third of the block RAMs overlapping and did not finish
legalising.

The logic regions do not overlap. Lane logic and the core block have no region
of their own. Each lane pair needs about 13,500 LUT sites with its six buffer
readers, as many as a band of 17 rows holds across the die, so bands would be
close to full wherever they were drawn. Their block RAMs are placed instead,
and the lane logic follows them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Region
     - Box (x, y)
     - Cells
     - Reason
   * - mem0
     - 2..7, 11..89
     - ``u_mem0``
     - beside the channel-0 pins, which span rows 11 to 89 of the left I/O column
   * - mem1
     - 117..124, 11..89
     - ``u_mem1``
     - beside the channel-1 pins in the right I/O column
   * - net
     - 8..116, 2..13
     - ``u_net`` logic
     - beside the RGMII pins in the top row
   * - ebr\ *R*\ _left
     - 8..37, *R*
     - ``g_lane[n].g_reader[b].u_reader.rob.g_half[0].memory*`` of the pair at
       row *R*
     - channel-0 half of every reorder buffer, on the side of controller 0
   * - ebr\ *R*\ _right
     - 87..116, *R*
     - ``...g_half[1].memory*``
     - channel-1 half, on the side of controller 1
   * - ebr\ *R*\ _mid
     - 40..84, *R*
     - the other block RAMs of the pair at row *R* (offset buffers), and in
       row 22 those of ``u_net``
     - between the two halves, where the lane logic sits

Lanes 0 and 1 take row 22, lanes 2 and 3 row 46, lanes 4 and 5 row 70 and lanes
6 and 7 row 82.

Every pattern must match at least one cell. ``flow/floorplan.py`` stops
nextpnr with an error naming each pattern that matches nothing, and it stops
with an error when a region has no site of a type that it must hold or when a
type would be over ``FLOORPLAN_MAX_FILL`` (1.0 unless you set it). It prints
the fill of every region before it applies them.

Utilisation
-----------

The script printed these fills of the bands arrangement for the netlist of
commit 00cbabb. They count
the cells bound to each region against the sites of that type inside it.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Region
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
   * - mem0
     - 1,580 / 3,504 (45%)
     - 1,104 / 3,504 (32%)
     - 23 / 438
     - 3 / 8
   * - mem1
     - 1,583 / 4,672 (34%)
     - 1,110 / 4,672 (24%)
     - 23 / 584
     - 3 / 8
   * - net
     - 5,080 / 9,592 (53%)
     - 4,238 / 9,592 (44%)
     - 94 / 1,199
     - none
   * - ebr\ *R*\ _left, ebr\ *R*\ _right
     -
     -
     -
     - 12 / 14 in each
   * - ebr22_mid
     -
     -
     -
     - 18 / 20
   * - ebr46_mid, ebr70_mid, ebr82_mid
     -
     -
     -
     - 4 / 20 in each

The region figures count only the cells that carry their unit's name. The
packer names some cells after nets of another unit, so 101,214 of the 116,181
packed logic and block-RAM cells are free, most of them the lanes' own.
