Stage stamps
============

The build folders live under ``/var/cache`` and outlast the checkouts that
use them. Make used to compare the dates of the scripts with those of the
databases, so a checkout laid anew, whose files all carry the time of the
checkout, reran every stage from synthesis, about an hour and a half to
global route.

Each stage now depends on the previous stage's database and on a stamp in
``build/flow/stamps/``, named after the stage. The stamp's rule runs on every
call of make. It hashes the stage's own scripts (``sha256sum``) together
with the settings that the stage reads, and it replaces the stamp file only
when that hash differs from the one stored. An unchanged stamp keeps its
date, so make sees nothing newer and the stage stays as it is. A missing
input file stops the rule. The stage targets and variables are unchanged.

=============  ==============================================================
Stage          Inputs hashed
=============  ==============================================================
synth          ``design.json``, ``flow/config.mk``, ``flow/synth.tcl``, the
               RTL files, the functional SDC, ``DONT_USE``
floorplan      ``setup.tcl``, ``floorplan.tcl``
macros, pdn    ``macros.tcl``; ``pdn.tcl``
scan           ``scan.tcl``
place_global   ``place_global.tcl``, ``scan_chain.tcl``
place_detail   ``place_detail.tcl``, ``scan_enable.tcl``, ``cluster.tcl``
tree           ``cts.tcl``, ``scan_chain.tcl``, ``cluster.tcl``
cts            ``cts_repair.tcl``
grt, fill      ``global_route.tcl``; ``fill.tcl``
route          ``detail_route.tcl``, ``ROUTE_END_ITER``
eco            ``eco.tcl``, ``ECO_SPEF_DIR``
final          ``final.tcl``, ``FINAL_INPUT``
=============  ==============================================================

``setup.tcl`` and the SDC are read by every stage but hashed only where the
chain starts to use them (floorplan and synthesis). A change there reruns
that stage, and every later stage follows from its new database.

Trial
-----

The trial used a scratch build folder ``$D``, the folder ``demo`` beside
``flow`` behind the build link, with the synthesis of N4 copied in. The synthesis stamp was made first
and the copied netlist and database were then touched, so that make took
them as built from the current inputs. Floorplan, macros, power grid and
scan then ran once (three minutes)::

   make BUILD=$D $D/stamps/synth; touch $D/1_synth.v $D/1_synth.odb
   make BUILD=$D THREADS=3 scan
   Inputs of stage floorplan changed
   ...
   Swapped 27758 flops for scan flops

These calls then ran nothing, as the dates of the databases and logs show
(``3_scan.odb`` stayed at 14:58:06):

* ``make BUILD=$D scan`` again;
* ``touch flow/scripts/floorplan.tcl flow/scripts/scan.tcl`` and the same
  call;
* the same call from a fresh ``git clone`` of this branch, whose files all
  had new dates.

In that clone a comment line was then appended to ``scan.tcl``, and ``make
place_global`` reran exactly the scan stage and global placement, the stage
after it::

   Inputs of stage scan changed
   ... flow/scripts/scan.tcl ...
   Inputs of stage place_global changed
   ... flow/scripts/place_global.tcl ...

Global placement printed ``changed`` because that folder had no stamp for it
yet. Floorplan, macros and the power grid kept their databases.

Not checked
-----------

Synthesis through ORFS was not rerun under the stamps, and neither were the
stages after global placement. A build folder made before this change has no
stamps, so its first call reruns every stage.
