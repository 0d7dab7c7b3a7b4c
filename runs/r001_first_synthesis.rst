======================================
r001: first synthesis at 16 offsets
======================================

The whole design was synthesized once at the planned size, CORR_OFFSETS = 16,
with the flow's settings of that time (ORFS synthesis with `SYNTH_ARGS =
-noabc`, the ABC speed script at 1000 ps, LVT, RVT and SLVT, CORNER = WC), on
the RTL of commit babf50f. It took 5 min 49 s.

::

   Chip area for module '\brx': 36878.548800
     of which used for sequential elements: 7405.590240 (20.08%)
   170011 3.69E+04 cells
   25373  7.4E+03   DFFHQNx1_ASAP7_75t_L

The count is 3.4 times the planned 50,000 cells and has 25,373 registers
against the planned 13,000. A second, hierarchical synthesis in plain Yosys
and ABC (no ORFS script, RVT only) gave the unit breakdown below, 119,485
cells in all; the ORFS netlist is larger by its buffering and the flat glue.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells per copy
     - Copies
   * - brx_sync_corr
     - 7,312
     - 4
   * - brx_rx66
     - 4,500
     - 4
   * - brx_mpcp
     - 3,196
     - 4
   * - brx_ingress (with brx_crc32, 849)
     - 2,830
     - 4
   * - brx_block_align
     - 1,896
     - 4
   * - brx_store
     - 1,763
     - 4
   * - brx_checker
     - 1,759
     - 4
   * - brx_rx8b10b
     - 1,130
     - 4
   * - brx_alloc_if
     - 5,371
     - 1
   * - brx_ring_bridge
     - 3,590
     - 1
   * - brx_ring_node
     - 2,232
     - 1
   * - brx_egress
     - 1,142
     - 1

Decision: CORR_OFFSETS is set to 8, the end of the accepted range nearest to
50,000 cells (r002). The design stays far from the planned size at either
setting. The correlators are near their plan (about 29,000 cells at 16
offsets against 18,000), while the rest of the logic is about three times its
estimate: the per-lane output queues of brx_rx66, the 8-entry grant
receivers of brx_alloc_if, the 16-entry descriptor queues of brx_store and
the ring bridge's counter multiplexer are all registers. Nothing was cut or
padded to move the count.
