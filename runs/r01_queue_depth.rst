.. ===========================================================================
.. r01_queue_depth.rst
.. Synthesis cell count against the queue depth
.. ===========================================================================

==========================================
R01 Synthesis Cell Count and Queue Depth
==========================================

The first synthesis of the full RTL at the real clock (1.111 ns, SS, RVT and
LVT) was run at four queue depths to set ``UPDATE_QUEUE_DEPTH`` within its
accepted range of 12 to 18. The planned size is about 50,000 cells. Each
step of two entries adds about 140 flops of record storage and its
multiplexers, some 290 cells.

The counts below are from ``make synth`` with the depth given, at commit
91ef5ee (RTL unchanged since 04306ff).

.. table:: Cells by queue depth

   ===== ============== ========== =============== ===========
   Depth Standard cells Flip-flops Cell area (um2) Clock gates
   ===== ============== ========== =============== ===========
   12    26,277         8,449      4,409           n/a
   14    26,853         8,721      4,550           n/a
   16    27,567         8,998      4,679           n/a
   18    27,986         9,275      4,779           821
   ===== ============== ========== =============== ===========

Depth 18 comes nearest the planned size and is the default of ``itp`` and
the Makefile. The count is still 44% below the plan's 50,000 at synthesis,
and 32,679 cells after layout (R05), against the plan's estimate of 32,000
at synthesis and 40,000 to 50,000 after layout. The planned size is
therefore corrected to about 33,000 cells after layout. No logic was added
to reach the plan's figure.

The synthesis report gives -463 ps without layout buffering (a fanout of 20
on the target-hash adders of the updater's input stage) and +15 ps with its
own layout estimate. Placement (R02) confirmed the estimate.
