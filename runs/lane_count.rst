Lane count from the first synthesis
===================================

The plan sets ``LANES`` from the first synthesis, to the value that comes nearest
the planned 37,000 cells, with 5 to 7 excluded because the plane schedule only
divides evenly at 4 and 8.

Both counts below come from ``make synth`` on a clean export of commit
``bd328b3``, at the slow corner with the approved cell list and two threads. The
eight-lane count was made from the same export with the lane define set to 8.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - Distance from 37,000
   * - 8
     - 58,847
     - 13,723
     - 2,109,286
     - +21,847
   * - 4
     - 32,789
     - 8,112
     - 1,862,390
     - -4,211

A lane costs about 6,500 cells against the 3,500 of the plan. The 64 contexts of
seven flops with their pre-read and write-back paths take about 1,100, the
eight-word output FIFO (43 bits a word) about 900, and the MQ coder about 3,600.
The rest of the channel is about 6,700 cells.

``LANES`` is therefore 4. The channel sustains half a pixel per cycle, which is
``LANES / 8`` and within what the requirements accept. The eight-lane build stays
selectable with the define ``PHOTON_COMPRESSOR_LANES`` and is run by the extra
testbench.

Not checked: whether a smaller lane (for example a four-word FIFO) would bring
eight lanes near the plan. That would change the stall analysis of the segment
buffer and was not attempted.
