Slice abstract and hand-off views
=================================

The abstract check and the view sessions ran on the slice's global placement
and detailed routing databases of the fixed outline (2,992.32 x 918.54 um),
with one thread for each view session. The routed database is the one before
the repair rounds and the final stage, so nothing here comes from a final
database.

Cause
-----

The top's LVS in run ``h-top`` found 2 shorts where top wires touched the
slice's inner Metal2 near its east edge. ``write_abstract_lef`` builds its
obstructions by growing every shape of a layer by ten pitches, merging them
and shrinking the result again. Near the outline this leaves notches. At the
first fault the obstruction ended at x 2,959.28 um while the slice's shapes
reached 2,960.27 um, and the top's router placed a wire in the notch. The
tool's other mode, ``-bloat_occupied_layers``, covers the whole outline on
every layer that holds metal, the pins included, and it obstructs TopMetal1,
where the top's own supply straps must pass between the slice's pins.

Fix
---

``flow/abstract.tcl`` takes the header and pins from the tool and writes the
obstructions itself. Every routing layer that holds metal of the level other
than its pins is obstructed over the whole outline, less an opening of the
layer's minimum spacing around each pin. A layer that holds only pins, which
is TopMetal1 in the slice, gets no obstruction. The views stage checks the
written file against the database: an obstruction on every occupied layer
that leaves no area open outside the pin openings, every pin at least its
layer's spacing from the obstruction, every signal pin on the outline, and no
layer that the tool finds occupied left open unless it holds only pins. A
failed check stops the stage.

On the routed slice, where every signal wire counts:

::

  views: wrote build/rake_slice/views/rake_slice.lef, obstructing Metal1 (0 pin openings), Metal2 (28 pin openings), Metal3 (154 pin openings), Metal4 (0 pin openings), Metal5 (0 pin openings)
  views: abstract of rake_slice, 2992.32 x 918.54 um, 184 pins
  views: Metal1 obstructed over the whole outline
  views: Metal2 obstructed over the outline less 28 pin openings
  views: Metal3 obstructed over the outline less 154 pin openings
  views: Metal4 obstructed over the whole outline
  views: Metal5 obstructed over the whole outline
  views: TopMetal1 holds only pins (60 shapes) and stays open between them
  views: 182 signal pins on the outline, every pin clear of the obstruction by its layer's spacing
  views: abstract build/rake_slice/views/rake_slice.lef passes

The same check fails on both of the tool's abstracts of that database (file
paths shortened):

::

  views: FAIL Metal2 leaves 92024.552 um2 of the outline open beside the pins, the first at 1406.710 0.000
  views: FAIL Metal4 leaves 758239.482 um2 of the outline open beside the pins, the first at 0.000 0.000
  views: FAIL 184 pins lie within their layer's spacing of the obstruction: VDD VSS clk clk_ring {cmb_data[0]}
  abstract: plain.lef fails 6 checks

  views: FAIL 184 pins lie within their layer's spacing of the obstruction: VDD VSS clk clk_ring {cmb_data[0]}
  abstract: bloat.lef fails 1 checks

The tool's default abstract of the routed slice leaves 12,016 um2 of Metal2
open in 154 pieces within 40 um of the east edge, where the top's faults
were, and 5,316 um2 in 77 pieces by the west edge.

A routing trial outside the flow placed each abstract in a ring of 60 um and
routed each of the slice's 182 signal pins to a port on the die's edge with
``global_route`` and ``detailed_route``. The ports of eight west pins were put
on the east edge, so that their nets had to pass the slice.

========================================= ============== ===================== ===========
Figure, routed slice                      Tool, default  ``-bloat_occupied``   This flow
========================================= ============== ===================== ===========
Occupied layers with open area            Metal1 to 5    none                  none
Open Metal2 beside the pins               92,025 um2     0                     0
Open Metal4 beside the pins               758,239 um2    0                     0
Pins within spacing of the obstruction    184            184                   0
TopMetal1 between the slice's straps      obstructed     obstructed            open
========================================= ============== ===================== ===========

========================================= ============== ===================== ===========
Routing trial                             Tool, default  ``-bloat_occupied``   This flow
========================================= ============== ===================== ===========
Nets with a wire 2 um or more inside the  1 (placed),    0 (placed)            0 (placed,
slice                                     0 (routed)                           routed)
Violations after detailed routing         0              0                     0
========================================= ============== ===================== ===========

In the trial with the default abstract of the placed slice, ``sym_data[0]``
ran 2.4 um inside the slice's west edge on Metal3. The trial on the routed
slice's default abstract found no such wire, because its simple nets do not
crowd the edge as the top's do. With the whole-layer abstracts every pin was
reached from outside, and no wire entered the slice.

Views
-----

``make views`` writes each level's views into ``build/LEVEL/views``. On the
placed and on the routed slice (``SLICE_VIEW_STAGE=global_place`` and
``route``) the abstract, the three Liberty views and the constraints of both
modes were written, the six sessions of the routed slice in 64 s at three at
a time. From the routed slice the constraints name the reference registers of
the port budgets (``-reference_pin``). The views of the three corners differ
as they should: on the placed slice the rising setup of ``sym_data[0]`` to
``clk`` is 0.321 ns slow, 0.194 ns typical and 0.133 ns fast. A second run
with only file dates changed reran nothing, and a changed line in
``flow/abstract.tcl`` reran the four view sessions.

The top's floorplan and power grid ran on the placed slice's views. pdngen still
ran each of the top's 33 TopMetal1 straps a rail over the full height of the
die, across the slices, and tied the slices' TopMetal1 pins to TopMetal2
with 840 VDD and 810 VSS vias over ``u_slice_1``:

::

  floorplan: slice 2992.32 x 918.54 um, top 3272.64 x 4254.16 um, 1.300 times as tall as wide, corridor 200.32 um
  pdn: every supply pin is connected and both grids are whole

The top's abstract, written from that power grid database, passes the same
check with Metal1 to Metal5 and TopMetal1 obstructed and TopMetal2 left open
between its 85 supply straps:

::

  views: TopMetal1 obstructed over the whole outline
  views: TopMetal2 holds only pins (85 shapes) and stays open between them
  views: 458 signal pins on the outline, every pin clear of the obstruction by its layer's spacing

The top's constraints set port drivers without condition, so the views stage
disables ``set_driving_cell`` while it reads them for the timing views. On
that database the rising setup of ``sym_data[0]`` in the top's slow view is
0.329 ns without the driver and 0.515 ns with it.

Views of the clean run
----------------------

``make views THREADS=8`` built the 22 hand-off files on a copy of the build
folder of ``l-clean`` (commit ``50ae8dd``, with the GDS view's prerequisite
of commit ``2d314e1``). Run on the build folder itself with the Makefile of
``50ae8dd``, make started the slice's final stage again through the
prerequisite ``final.gds`` of the slice's GDS view, as the top's final stage
had done before, and was stopped before it wrote anything. The GDS view now
names the final database, which the same recipe writes with the GDS.

The top's abstract of the final database passes its check::

  views: TopMetal1 obstructed over the whole outline
  views: TopMetal2 holds only pins (86 shapes) and stays open between them
  views: 458 signal pins on the outline, every pin clear of the obstruction by its layer's spacing
  views: abstract build/rake_top/views/rake_top.lef passes

=============== ============== ============== ============================
File            Slice (bytes)  Top (bytes)    Written by
=============== ============== ============== ============================
``.gds``        89,517,438     157,572,420    copy of the final stage's
``.v``          18,307,257     21,017,868     copy of the final stage's
``.lef``        39,911         109,938        abstract session
``.func.sdc``   92,693         203,248        mode session
``.shift.sdc``  98,811         209,859        mode session
``_slow.lib``   140,547        301,855        corner session
``_typ.lib``    140,547        301,767        corner session
``_fast.lib``   140,552        301,769        corner session
``_slow.spef``  73,533,523     41,400,822     corner session
``_typ.spef``   73,533,520     41,400,819     corner session
``_fast.spef``  73,533,523     41,400,822     corner session
=============== ============== ============== ============================

The top's sessions took 31 s for the abstract, 8 and 12 s for the two
modes and 26 to 31 s for each corner. The slice's abstract and Liberty
views are the ones that the top's stages and sign-off of ``l-clean`` read,
and the top's LVS at the slices' edges passed with them.

Not checked
-----------

* The hand-off views were not read back by another tool (a chip-level
  timing run on the Liberty views against the flat netlist, say).
* The SPEF of each corner is the flow's extraction, not the sign-off
  command's; the two use the same rules file.
