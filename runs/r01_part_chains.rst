.. ===========================================================================
.. r01_part_chains.rst
.. Partition scan chains exceed the chain length
.. ===========================================================================

=====================================
R01 Partition scan chains too short
=====================================

The first full-size partition build (commit 1dec5c1, ``make place
LEVEL=ndt_part THREADS=4``) stopped at scan stitching:

.. code-block:: text

   Error: scan_stitch.tcl, 45 16658 scan flops need more than 16 chains of 1000

The partition holds 16,658 flops: 11,920 in the four banks, 3,276 in the bank
FIFOs, 1,037 in the receiving FIFO, 262 in the moment unit and about 160 in the
drain and port registers. Sixteen chains of at most 1,000 flops hold 16,000.
The top level's own 16,492 flops (synthesis of the same commit) need more than
16 chains as well.

The chain counts went to 20 per partition and 20 at the top, which gives 100
scan ports in all and chains of about 830 to 870 flops. The stitch takes the
chain count from the width of ``scan_in``, so no flow change followed.
Run R02 repeated the build with 20 chains.
