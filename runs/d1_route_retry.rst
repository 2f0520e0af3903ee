Router started again in a session of its own
============================================

Run D1 tries ``flow/eco_route.tcl`` and the recipe's loop of commit cf81d46
on the database where run C9's second repair round stopped with DRT-1231:
the round's patch (``ccf_top_patch.odb``, written after its incremental
global route), with its kept wires. It ran from a copy of C9's clone with
that commit's ``flow/level.mk`` and ``flow/eco_route.tcl``, as
``make -f flow/level.mk LEVEL=ccf_top THREADS=8`` with a target that calls
the recipe's ``eco_route`` function on that database (keep wires on), into
a stage folder of its own, beside other runs.

The loop itself was first tried with a stand-in for the router that stops
with status 3 twice and then passes (three runs, make passes), that fails
(one run, make fails) and that always stops with status 3 (three runs, make
fails). A first version without ``|| status=$?`` ended at the first status
3, because the level's recipes run under ``bash -e``; a version without the
count of runs in the loop went on past three with the stand-in.

.. list-table::
   :header-rows: 1

   * - first pass of the router
     - 10%
     - 20%
     - 30%
     - 40%
   * - C9 round 2, first run
     - 130
     - 185
     - 208
     - 284, then DRT-1231
   * - C9 round 2, second run in the same session
     - 414
     - 469
     - 492
     - 568 (861 at the pass's end, 284 after 64 passes)
   * - D1, first run
     - 130
     - 185
     - 208
     - 284, then DRT-1231 after 1,516 s, ``scan_en_tree0_152_net12514``
       loses its wires, status 3
   * - D1, second run, in a new session on ``ccf_top_retry.odb``
     - 130
     - 185
     - 208
     - 284, no stop; 577 at the pass's end, then 30, 15 and 0 after three more passes

The second run, in a session of its own on the database that the first run
wrote, took 4,651 s at 8 threads beside other runs and ended with
``eco: 71745 nets routed, 0 unrouted, 0 router markers``; filler and the
stage's database followed, and the make target passed. Its first pass
follows the first run's figures to 40%, where the retry in the same session
of C9 had about twice as many, which supports the reading that the router
kept the stopped run's state in that session.

Not run or not read: the extraction and timing of D1's database, and the
stage in a full build (the first build with it is C10).
