.. ===========================================================================
.. floorplan.rst : floorplan trials of bogra_bme_p4
.. ===========================================================================

=====================================================
Run record: floorplan and placement of bogra_bme_p4
=====================================================

1. Floorplan from the data flow
===============================

The four-panel level is placed on the outline of the four-panel placement
trial, 132.48 x 198.72 um with a 2.16 um margin (core 128.142 x 194.4 um,
2,373 sites across).
The floorplan follows each panel's data flow from west to east. Panel p
owns a stripe of 45.36 um from the north core edge (panel 0 on top), with
its 64 stream pins on the west edge inside the stripe. Its front end (comb
selector, descrambler, squarers, lane combiners, polarization sum) fills
the west part of the stripe. Its two accumulator macros stand at the east
end, centred in the stripe, bank 1 flush with the east core edge in R0 and
bank 0 in MY, so both pin edges face the 28 um accumulator channel where
the adders sit and read data cross only the channel. The ranker sits west
of bank 0 and in the rows above and below the pair. The four stripes take
181.44 um, and the 12.96 um strip south of them holds the register file
beside its AXI pins on the south edge.

The sequence store seeds all four descramblers, so it stands in R0 on the
border of the stripes of panels 1 and 2, 18 um from the west core edge,
with the framing and descriptor pins in a band of 8 um on either side of
that border. ``core_rst_n`` joins that band, because its flops span the
whole die: from the middle of the west edge the farthest lies about 230 um
away, against 320 um from the south-west corner where bogra_bme has it.
The clocks and ``axi_rst_n`` stay at the south-west corner.

The settings are in ``flow/bogra_bme_p4/config.mk``, the macro placement
in ``flow/bogra_bme_p4/floorplan.tcl`` and the pin bands in
``flow/bogra_bme_p4/io_placement.tcl``.

2. Trials at placement
======================

Three placements were judged from the pictures (cells coloured by panel,
``scripts/layout_picture.tcl``) and from timing at SS with ideal clocks and
placement parasitics, before any clock tree. The pictures are committed
beside this record. All three used the same synthesis (74,823 cells, nine
macros) and a core east edge of 130.32 um, which the flow trimmed to
130.302 um (whole sites). Run d1 then placed t3's settings with the edge
set to 130.302 um and sizing of the reset fan-out (section 3), from a
fresh clone (picture ``place_d1.png``). Run d3, the signed-off one, built
a final netlist byte-identical to d1's from another fresh clone; its final
layout, after the repair on the routed database, is ``layout.png``.

=====  =========================================  ======================  ============  ============  ===============
Trial  Placement                                  Picture                 core_clk      axi_clk       Hold at FF
                                                                          WNS (ps)      WNS (ps)      (ps)
=====  =========================================  ======================  ============  ============  ===============
t1     Stock global placement                     place_t1_gp.png         +145.5        +259.1        -13.2 (store)
t2     Panel fences in both global placements     place_t2.png            -10.2         -52.1         -11.0 (store)
t3     t2 with the register file fenced south     place_t3.png            +91.7         +121.6        -4.4 (macro)
d1     t3 with reset sizing, clean checkout       place_d1.png            +93.0         +134.4        -4.4 (macro)
=====  =========================================  ======================  ============  ============  ===============

The table gives the worst slack of each clock group. Hold before repair is
listed for completeness, as the repair after the clock tree takes it.

In t1 the placer spread each panel into columns that run across the
stripes. Panel 0's front end split between the north-west corner and a
column in the middle of panels 1 and 2, and panel 3's logic reached into
panel 2's stripe (picture ``place_t1_gp.png``, taken after global
placement; legalization moved no cell visibly). Only the accumulator
channels held their own panel's cells, because the macros pin them there.

ORFS offers no soft placement guide, but the global placer honours
regions. A hook before the first global placement
(``panel_regions.tcl``) puts each panel's cells into an exclusive region
over its stripe, and a hook after the second global placement
(``panel_regions_release.tcl``) removes the regions before legalization,
so that the repair and clock-tree buffers added later go wherever they are
needed. A fence may not cover the whole core, since the placer diverged
(GPL-0305) when the shared logic had only the south strip left. Bands of
2.7 um on each stripe border and an 8 um column on the west edge therefore
stay outside every fence. The placer also ignored the fixed macros inside
a fence, so the fences are cut around the macros and their row halos.

In t2 the panels sat in their stripes, but the register file, left free,
was drawn into the thin bands between the stripes and across the die
(cells from 7 to 151 um north). Its read-back path from ``core_rst_n``
and the sequencer's ``visited`` flags failed by 52 and 10 ps before repair.
In t3 the register file has its own fence in the south strip, and every
path met at placement, with the worst core path now inside panel 3's
ranker (``beam_sig``, 16 levels).

3. Reset fan-out
================

The slowest class of bogra_bme (run c2, sign-off so7, +49.7 ps) runs from
``core_rst_n`` across the die into panel 0's ranker slot entries, through
a NAND2x1 that drives the nine slot-clear loads at a 244 ps slew. Repair
left that gate alone for two reasons. repair_design only acts on nets that
break the library's limits (320 ps slew), and repair_timing only takes
endpoints whose slack lies under the setup margin, which is 0, so a path
that met by 50 ps was never a candidate. The same structure stands in
every reset and clear term: synthesis builds the reset fan-out from
BUFx2 trees of fan-out ten and weak AND, OA and NAND gates, sized for a
short wire.

The derivative fixes the class in its own flow. The reset pin moves to
the middle of the west edge (section 1), and a hook before legalization
(``reset_sizing.tcl``) walks from both reset ports to the first flops and
gives every gate whose output slew at SS exceeds 100 ps the next drive
strength of its own function. On the placement of t2 it found 4,127 gates
in the two resets' fan-out, made 116 of them stronger and left 13 that
already had their largest allowed size (OA21x2, OAI21x1, OAI22x1). The
gates over 100 ps in the fan-out of ``core_rst_n`` fell from 125 to 22,
and its paths into the register file went from -52.1 to +170.2 ps. In run
d1 the hook made 90 of 4,115 gates stronger. bogra_bme keeps its released
flow, which does not run the hook.
