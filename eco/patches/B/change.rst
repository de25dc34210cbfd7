.. ============================================================================
.. change.rst : STATUS bit for writes that the slave ignores
.. ============================================================================

===============================================
Anahuac-GSE Metal Fix: Ignored Writes in STATUS
===============================================

1. Register Change
==================

The fix adds the field ``WRITE_IGNORED`` to the STATUS register in section 4
of the interface specification. The row that changes is given below.

========= ================ ==== ============ ==================================
Offset    Name             Type Reset        Description
========= ================ ==== ============ ==================================
0x040     STATUS           RO   0            Bit 0: search running. Bits 13:8: queries buffered. Bit 16: WRITE_IGNORED
========= ================ ==== ============ ==================================

``WRITE_IGNORED`` is set when the slave accepts a write to a read-only or
unmapped address (0x000, 0x040 to 0xFFC). It stays set until a read of
STATUS, which returns the bit as it was and then clears it. A write to a
read-write register never sets it, whatever its strobes, and a read of any
other address leaves it as it is. The bit is in the ``clk_cfg`` domain. It is
cleared by ``cfg_rst_n`` and keeps its value over a core reset, as the other
registers do.

The last paragraph of section 2.6 then reads: a write to a read-only or
unmapped address is accepted and has no effect other than setting
``WRITE_IGNORED``, and a read of an unmapped address returns 0.

Section 5 gains the row below.

================================================ ==============================
Case                                             Outcome
================================================ ==============================
Ignored write and a read of STATUS at once       Either the read returns WRITE_IGNORED = 1 and clears it, or the bit is set after the read and the next read of STATUS returns it. No ignored write is lost.
================================================ ==============================

2. Reason
=========

The slave answers OKAY to every write, so software cannot tell a write that
was dropped from one that took effect. A driver that writes a wrong offset or
a read-only register sees no error, and the search then runs with a value that
was never written. With the fix, software reads STATUS once before a
configuration sequence and once after it, and a set ``WRITE_IGNORED`` in the
second read shows that a write of the sequence was dropped. The bit is one
flip-flop with its set and clear logic in the ``clk_cfg`` domain, so the fix
adds no clock crossing.

3. Verification
===============

The testbench test ``write_ignored`` checks that the bit reads 0 after reset
and after two writes to EF, the second with no strobe. It then writes ID and the unmapped offset 0x064 and
checks each time that a read of another register leaves the bit set, that the
next read of STATUS returns it and that the read after that returns 0. It also
checks that a core reset keeps the bit and a cfg reset clears it, and it sends
16 writes to 0x800 beside a read of STATUS that starts up to two cycles later,
in which exactly one of that read and the next must return the bit. The test
fails on the release and passes on the fix, and the ``csr`` run includes it,
because sign-off takes at most twelve bench runs. The ``csr`` test expects the
bit set when it reads STATUS after its writes to read-only registers.
