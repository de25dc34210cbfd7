.. ============================================================================
.. change.rst : bad patch for the metal-only fix flow
.. ============================================================================

=========================================
Specification Change: Scratch Register
=========================================

This patch is not a fix. It adds a 32-bit read-write ``SCRATCH`` register at
offset 0x064, reset 0, which needs 32 new flip-flops and their write and read
selects. The spare clusters within reach of the register block hold far fewer
flip-flops, so the metal-only fix flow must stop at the spare assignment and
name the spares that are missing, without adding or moving any cell. It has
no bench test, because it is never meant to reach a layout.

======== ======== ==== ===== ===========================
Offset   Name     Type Reset Description
======== ======== ==== ===== ===========================
0x064    SCRATCH  RW   0     Bits 31:0 held for software
======== ======== ==== ===== ===========================
