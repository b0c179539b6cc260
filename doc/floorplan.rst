Floorplan
=========

Both variants are placed on the LFE5U-85F with the same shell regions, and
each lane of each variant has a region of its own beside its block RAMs. The
placer treats A and B as unrelated designs, so without regions the shell
would drift between them. The regions are given to nextpnr as tables of
inclusive tile rectangles, which ``flow/regions.py`` applies before placement
and ``flow/region_fixup.py`` enforces again before routing. Every full-size
run then checks that each cell of a region lies inside it
(``flow/check_regions.py``).

The device
----------

The fabric has logic tiles at x = 2 to 124 and y = 2 to 93, except the DSP
rows at y = 10, 34 and 58 and the block RAM rows at y = 22, 46, 70 and 82, so
10,455 tiles of 8 LUTs and 8 flip-flops. Each block RAM row has 52 EBRs, at x
= 4 to 120 in steps of two or three. The banks of the left and right sides
hold the LVDS links, so the receivers and the transmitter sit at those
edges. The table of sites comes from nextpnr-ecp5's chip database; the log of
every full-size run prints the LUT, flip-flop and EBR sites of each region
next to the cells that it must hold.

Shell regions
-------------

The shell regions are in ``flow/regions.txt`` and are the same in both
variants.

=================================  ==================  ===============================================
Instance                           Rectangle           Why it is there
=================================  ==================  ===============================================
``u_link_rx0``                     2 10 18 44          beside link 0's pins in the left banks
``u_link_rx1``                     2 48 18 92          beside link 1's pins in the left banks
``u_link_rx2``                     108 48 124 92       beside link 2's pins in the right banks
``u_link_tx``                      108 10 124 44       beside the result link's pins in the right banks
``u_regs``, ``u_histogram``,       72 2 106 24         beside the QSPI pins in the top banks (the
``u_parity``                                           histogram's row is marked ``logic``)
``u_dispatch``, ``u_merge``,       48 36 78 58         the centre, the same distance from all links
``u_bank``                                             and lanes
``u_core_regs``                    48 59 78 69         below the centre, beside the dispatcher and
                                                       the bank controller that it answers
=================================  ==================  ===============================================

``make region-table-check`` (in CI) fails when an instance of the top level
other than the I/O ring, the reset controller and the lanes has no shell
region.

The histogram and the parity registers share the register port's rectangle,
which is otherwise about 12 % full. Both were placed freely at first. With
the parity registers, about 1,000 free comb cells then spread among B's
dense lane regions, and nextpnr's static placer no longer brought the
overlap of its spreading below 20 %, where it legalizes
(``runs/fullsize/README.md``). The parity
registers and the histogram now sit far from the lanes and the merge that
feed them, and the full-size runs time those paths with the rest.

The histogram's row is marked ``logic``, so its two block RAMs are placed
freely. With them held to the rectangle, B's placement stopped making
progress on every seed after the tenth iteration of nextpnr's annealing
refinement, and it ran on once they were free (``runs/fullsize/README.md``).
Stack samples of the stalled runs all fell in the loop that draws a random
site for a move. That loop retries until a small window around the cell,
clamped to the bounding box of its region, yields a site of the cell's kind
in its region. Block RAM sites lie in a few rows only, so a constrained
block RAM that the static placer left outside its region can find the
window empty for good. The cell itself was not identified, but the
histogram's were the only block RAMs newly held to a region.

Lane regions
------------

A lane needs its collation table (4 EBRs) and its two splitter banks (2 x 8
EBRs in A, 2 x 4 in B) next to its logic, because the key assembler's read of
the collation table and the splitter tree's reads are single-cycle paths.
The lane regions are in ``flow/lanes_A.txt`` and ``flow/lanes_B.txt``, and
``flow/pnr_settings.txt`` names the table of each variant. A region is the
union of its rows. A row marked ``ebr`` gives the lane only the block RAM
sites of its rectangle, which lets a lane reach the EBRs of row 22 below the
register port without taking any of the port's logic tiles.

Variant A has four lanes of about 5,800 comb cells and 20 EBRs each:

=======  ==================================================  ==========  =====
Lane     Rectangles                                          LUT sites   EBRs
=======  ==================================================  ==========  =====
0        19 36 47 93 (left of the centre)                    12,528      39
1        48 70 107 93 (below the core registers)             10,560      52
2        19 2 71 35, 72 25 78 35 (top left)                  13,704      23
3        79 25 107 69, EBRs of 80 22 106 22                  9,744       26
         (right of the centre)
=======  ==================================================  ==========  =====

Variant B has eight lanes of about 4,500 comb cells and 12 EBRs each:

=======  ==================================================  ==========  =====
Lane     Rectangles                                          LUT sites   EBRs
=======  ==================================================  ==========  =====
0        19 36 47 63 (left of the centre)                    6,032       13
1        19 64 47 93 (bottom left)                           6,496       26
2        48 70 78 93 (below the core registers)              5,456       26
3        79 70 107 93 (bottom right)                         5,104       26
4        79 46 107 69 (right of the centre)                  5,104       13
5        72 25 107 35, 79 36 107 45,                         5,200       13
         EBRs of 80 22 107 22 (under the register port)
6        47 2 71 35, EBRs of 72 22 79 22 (top centre)        6,200       13
7        19 2 46 35 (top left)                               6,944       13
=======  ==================================================  ==========  =====

In the release runs B's lanes fill 64% to 88% of their LUT sites and A's
43% to 59% (``runs/release/README.md``). The regions follow the free area
around the shell, which is uneven, so lanes 3 and 4 of B are the fullest.
No lane's logic overlaps a shell region or another lane, which
``make region-table-check`` checks for both tables.

The lanes connect to the centre only through registers at both ends. The
dispatcher writes rows into a lane from its own flip-flops, the lane's
``row_ready`` is a flip-flop, and results return through a result sender in
the lane and a four-entry queue per lane in the merge, with a registered
credit for each pop (see ``doc/dispatch.rst``). The loader buses from the
core registers reach every lane's EBRs from flip-flops, so the longest of
them, to the far corner of lane 3 in B, is one route in a core period.

Synthesis keeps every lane and its result sender as its own level
(``flow/synth.tcl``), so no cell is shared between two lanes, and the carry
cells that nextpnr adds to a chain take the region of that chain.

Placement pictures
------------------

The placements of the release 1.5 runs on the committed seeds (A 1, B 2)
are ``runs/fullsize/A-1.5.png`` and ``runs/fullsize/B-1.5.png``, with
every shell region and lane region outlined (block RAM rows in yellow) over
the tiles, each coloured by the unit that holds most of its cells. You can
draw the same picture of any routed run with ``make placement-png
VARIANT=A``.
