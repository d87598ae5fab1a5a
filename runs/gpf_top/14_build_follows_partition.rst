Top build that follows the partition
====================================

In release 1.1 the top's netlist target depended on the RTL, the SDC and the
synthesis scripts, but not on the partition's views, which synthesis reads as
the partition's slow timing model. An incremental build could therefore keep a
top that was synthesized against an older partition, and the release 1.1 work
saw that in a working build. The top's floorplan stage followed the views by
date, and ``make bank-views`` wrote every view anew on every run, so the
opposite happened too: the flow's own first stage lists the abstract and the
Liberty files as inputs, and an unchanged rebuild ran every top stage again.
With the digest below but the views still written anew, a rebuild with
unchanged views took 8 min 54 s, all of it the top's flow from ``1_synth`` to
GDS.

Fix
---

* ``make bank-views`` writes the views to a side folder, and each view replaces
  the one in use only when its content differs (``write_views`` in the tools
  include). An unchanged view keeps its date, so the flow's date rules see
  nothing new.
* The top's netlist depends on ``build/gpf_top/bank_views.sha256``, which holds
  the SHA-256 of the abstract and of the three timing views (or ``absent`` for
  a view that does not exist, as in CI). The file is written again only when a
  digest changes, and the top's floorplan stage restarts when it is newer
  (``flow/gpf_top/top.mk``).

Runs
----

Unchanged rebuild, ``make bank-gds bank-views`` then ``make top-gds``, in the
working build (1 min 53 s) and again in a copy of the release 1.2 build with every committed
file dated back, so that only content could count:

.. code-block:: text

   unchanged gpf_bank.lef
   unchanged gpf_bank_FF.lib
   unchanged gpf_bank_SS.lib
   unchanged gpf_bank_TT.lib
   real    2m14.982s

No synthesis ran and no stage of the top's flow ran. The time is the three
router sessions that write the views.

Partition grid changed, in the same copy: the small SRAMs' M5 straps went from
0.216 to 0.312 um in ``flow/gpf_bank/pdn.tcl``. The partition's flow ran again
from its power grid, and then:

.. code-block:: text

   unchanged gpf_bank.lef
   changed gpf_bank_FF.lib
   changed gpf_bank_SS.lib
   changed gpf_bank_TT.lib
   partition views changed
   (synthesis of the top, tools/synth.tcl)
   Running synth_odb.tcl, stage 1_synth
   Running floorplan.tcl, stage 2_1_floorplan
   ...

The top was synthesized again and its flow started again from ``1_synth``. We
stopped that run once it was placing, since it had shown the rebuild and the
change was only a trial. The release 1.2 work itself went through the same
path: the wider M6 pins of run gpf_bank/12_vss_drop changed the abstract's
digest (``7a2146fc...`` to ``b466da9b...``), and the top was synthesized again
against the new views.

============================================= ================== ==================
Case                                          release 1.1        release 1.2
============================================= ================== ==================
views unchanged                               every top stage    no top stage
a view changed, netlist target                not rebuilt        rebuilt
a view changed, flow                          from floorplan     from ``1_synth``
============================================= ================== ==================

Not checked: a change of the partition's GDS alone, which reaches the top only
at the GDS merge, by date, as before.
