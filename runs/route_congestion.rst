Global route congestion at the log banks
========================================

The first global route of the full-size block (clock tree of commit
``9900f6f``, floorplan of the plan) stopped with congestion. Every short
edge was on a horizontal layer, and nearly all of them lay in the two log
bank corners::

    [INFO GRT-0096] Final congestion report:
    M4             1524964        970343           63.63%             1 /  0 / 607
    M6             1334025        821946           61.61%             1 /  0 / 404
    Total          9625807       4886004           50.76%             3 /  0 / 1101

The router's estimate put the tightest area at (51.3, 2.3) um, at 185% of
what detailed routing can fill, and counted 4,172 nets across the edge of
the area from x = 0 to 59.3 um for 4,219 tracks. The router's own lines
stand in ``tools/log_excerpts.rst``.

Of the 907 congestion markers, 574 lay between x = 40 and 60 um (bank 0's
channel and the west half of its data column) and 130 between x = 240 and
280 um (bank 1). In the plan's floorplan both columns of a bank face a 16 um
channel. Every data and pre-image net of the bank (about 2,000, since each
bank writes and reads 512 bits of data and 512 bits of pre-image) then
leaves the corner through the channel mouth, on the vertical layers, or
over the data column on M6, the only free horizontal layer above the
macros.

Two floorplans were tried from the same netlist, each placed, given its
clock tree and routed globally at four threads.

==============================================  ===============  ==================  ===============
Floorplan                                       Short gcell      Wire (global        Tightest area
                                                edges            route, um)
==============================================  ===============  ==================  ===============
Plan: both columns face a 16 um channel         1,101            3,319,822           185%
Both columns face a 28 um channel               486              not recorded        154%
Data column faces the middle, 20 um channel     1                2,810,062           135%
==============================================  ===============  ==================  ===============

A wider channel halved the overflow but kept every net on the same way
out. Turning each data column to face the middle of the core sends half of
the nets straight to the logic, and global routing then closes. The last
row is the route of the flow at commit ``f710ef5`` (eight threads), which
matched the four-thread trial. The turned columns are now in
``flow/macros.tcl``, the floorplan check and its bank orientation case,
the plan (section *Macros*) and the review table (row B4).

The same route also showed, at global-route parasitics, setup misses of
up to 115 ps: a scan chain link across the die timed as a functional path,
head 3's DRS outputs, whose ports had no buffer, and the pre-image write
data of bank 1. The functional constraints now skip the scan-input checks,
which only shift uses, and placement buffers every switching port. The
detailed route of that run was stopped after its first iteration (431,728
markers) to start again with both changes.
