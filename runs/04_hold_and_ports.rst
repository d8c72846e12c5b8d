Hold at the fast corner and port buffers
========================================

A sign-off run of ``slack`` and ``electrical`` on the first routed layout showed what a flow that
repairs one corner in one mode leaves behind::

  FAIL  slack        685 hold misses at FF in func, 10 to 695 per corner in shift
  FAIL  electrical   124 ports meet logic unbuffered

a440092 times and repairs both modes at the slow and fast corners in the flow and buffers every
port. The routed layout then passed all 36 slack items (setup and hold in func and shift at SS,
TT and FF) and electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (a440092)
   * - hold misses (sign-off, FF)
     - 685
     - 0
   * - unbuffered ports
     - 124
     - 0
   * - worst hold slack (sign-off)
     - negative
     - +1.35 ps

Most hold buffers sat on QN to SI scan paths, so 691c17a reorders each chain by clock leaf after
the tree. Hold buffers fell from 4,785 to 3,899 and sign-off hold slack rose from 1.4 to 4.8 ps.
Freeing the HB delay cells for hold repair gave 3,785 buffers but 30 slew misses at SS, and was
reverted.
