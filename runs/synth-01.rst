synth-01: first synthesis and the lane count
============================================

The first synthesis of the whole RTL at the slow corner counted cells by unit
in a run that keeps every module. The count was repeated at 14 and 18 lanes
with the lane count set on the top. Registers are kept for the RTL check, which
adds about 5% to every count.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Plan
     - 16 lanes
     - 14 lanes
   * - input, FIFO and head queue
     - 5,000
     - 11,234
     - 11,225
   * - merge
     - 2,500
     - 2,356
     - 2,355
   * - outer parser
     - 7,000
     - 11,738
     - 11,415
   * - shifter
     - 8,000
     - 7,052
     - 6,872
   * - front parser
     - 5,000
     - 4,835
     - 4,766
   * - key extractor
     - 6,000
     - 2,393
     - 2,392
   * - lanes
     - 8,000
     - 6,954
     - 6,132
   * - terms and verdict
     - 1,500
     - 491
     - 488
   * - configuration access
     - 2,000
     - 1,948
     - 1,841
   * - AHB slave and crossing
     - 2,500
     - 621
     - 610
   * - top and reset synchronizer
     -
     - 386
     - 383
   * - all cells
     - 48,000
     - 50,008
     - 48,479

At 18 lanes the count was 50,776 with 18 macros. The head queue of three slices
doubles the input unit, and the outer parser holds the slice twice (S2 and S3),
so 14 lanes bring the block nearest the plan's 48,000 cells. The RTL default is
now 14 lanes, which needs 15 macros (seven value and mask memories). The SLVT
share was 7.4% at 16 lanes and 4.6% at 14.

The flat synthesis at 16 lanes met 833 ps by the synthesis tool's layout
estimate with 11 ps to spare. Its worst path ran from the S2 slice through the
tunnel decision and the strip select into the adders for the bytes stripped and
the valid length at S3. The adders were moved to S4, where the shifter leaves
room.
