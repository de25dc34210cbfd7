.. ============================================================================
.. change.rst : revision byte of the ID register, metal revision 2
.. ============================================================================

=========================================
Anahuac-GSE Metal Revision 2: ID Register
=========================================

1. Register Change
==================

Metal revision 2 changes the reset value of the ID register in section 4 of
the interface specification. The row that changes is given below.

========= ================ ==== ============ ==================================
Offset    Name             Type Reset        Description
========= ================ ==== ============ ==================================
0x000     ID               RO   0x47534502   Block identifier. Bits 7:0: metal revision
========= ================ ==== ============ ==================================

Bits 31:8 hold the block code 0x475345 ("GSE") and do not change. Bits 7:0
hold the metal revision, which is 0x01 in the release and 0x02 after this
change. No other register, port or timing changes.

2. Reason
=========

Every metal revision raises the revision byte, so that software and
production test can tell the revisions apart on the silicon. The byte is a
constant of the read data path, so the change is made in the metal layers
alone.

3. Verification
===============

The testbench test ``revision`` reads ID after reset and checks the block code
and the revision byte. It fails on the release, which reads 0x01, and the
``csr`` run includes it, because sign-off takes at most twelve bench runs. The
``csr`` test expects the new ID value wherever it reads ID.
