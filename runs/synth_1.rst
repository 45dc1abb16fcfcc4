First synthesis of both levels
==============================

Both levels were synthesized from the same RTL snapshot with the settings in
``flow/slc_slice/config.mk`` and ``flow/slc_top/config.mk`` (slow corner,
``LVT RVT SLVT``, empty adder map, ``-noabc``, hierarchy kept). The counts
come from Yosys's ``stat`` over the whole hierarchy, with the 12 SRAMs of the
slice, the 3 register files and the 4 slices of the top left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Buffers, inverters, ties
     - Cell area
     - SLVT share
     - Plan
   * - slc_slice
     - 31,156
     - 5,145
     - 160
     - 5,407
     - 4,239 um2
     - 31.6%
     - 24,000
   * - slc_top
     - 48,284
     - 15,347
     - 100
     - 11,033
     - 7,693 um2
     - 26.3%
     - 22,000

The slice's largest parts are the lookup (9,428 cells), the pending entries
(6,855), the output stage (2,827), the broken-way marks (2,425) and the
pseudo-LRU state (2,403). At PENDING_ENTRIES = 8 the slice is 30% over the
plan's estimate, and the array comes to about 173,000 cells against the
plan's 118,000. The limits files carry 48,000 cells for the slice and 28,000
for the top, so the slice is well within 1.5 times its figure and the top's
37,251 cells besides buffers, inverters and ties are within 42,000.

The first top run stopped in Yosys (``Missing cost information on
instanced blackbox slc_slice``) while the slice stood as a black box, and the
second (``does not have a parameter named 'N'``) once the slice's timing view
was read beside its RTL. The top now reads the slice's slow view and leaves
``rtl/slc_slice.sv`` out of its file list.

Not yet checked: the SLVT share after repair at the top, and whether a
smaller PENDING_ENTRIES is wanted. The pending entries are the second
largest part of the slice.
