.. ==========================================================================
.. interface.rst : ports, registers and their behaviour
.. ==========================================================================

==================================
``mlseg`` Ports and Registers
==================================

1 Ports
=======

The block has the ports below. Directions are seen from the block. The
external delay is the budget outside the block, counted from the mean clock
arrival at the block's registers.

=====================  ====  =====  ===========  =======  ===============
Port                   Dir   Width  Clock        Edge     External delay
=====================  ====  =====  ===========  =======  ===============
``clk``                in    1                   north
``axi_clk``            in    1                   north
``rst_n``              in    1      async        north
``axi_rst_n``          in    1      async        north
``vec_valid``          in    1      ``clk``      west     3.5 ns
``vec_ready``          out   1      ``clk``      west     3.5 ns
``vec_data``           in    32     ``clk``      west     3.5 ns
``lbl_valid``          out   1      ``clk``      east     3.9 ns
``lbl_ready``          in    1      ``clk``      east     3.9 ns
``lbl_data``           out   48     ``clk``      east     3.9 ns
``s_axi_awvalid``      in    1      ``axi_clk``  north    8.7 ns
``s_axi_awready``      out   1      ``axi_clk``  north    8.7 ns
``s_axi_awaddr``       in    8      ``axi_clk``  north    8.7 ns
``s_axi_wvalid``       in    1      ``axi_clk``  north    8.7 ns
``s_axi_wready``       out   1      ``axi_clk``  north    8.7 ns
``s_axi_wdata``        in    32     ``axi_clk``  north    8.7 ns
``s_axi_wstrb``        in    4      ``axi_clk``  north    8.7 ns
``s_axi_bvalid``       out   1      ``axi_clk``  north    8.7 ns
``s_axi_bready``       in    1      ``axi_clk``  north    8.7 ns
``s_axi_bresp``        out   2      ``axi_clk``  north    8.7 ns
``s_axi_arvalid``      in    1      ``axi_clk``  north    8.7 ns
``s_axi_arready``      out   1      ``axi_clk``  north    8.7 ns
``s_axi_araddr``       in    8      ``axi_clk``  north    8.7 ns
``s_axi_rvalid``       out   1      ``axi_clk``  north    8.7 ns
``s_axi_rready``       in    1      ``axi_clk``  north    8.7 ns
``s_axi_rdata``        out   32     ``axi_clk``  north    8.7 ns
``s_axi_rresp``        out   2      ``axi_clk``  north    8.7 ns
``scan_en``            in    1      static       north
``test_mode``          in    1      static       north
``scan_in``            in    8      ``clk``      north    shift mode only
``scan_out``           out   8      ``clk``      north    shift mode only
=====================  ====  =====  ===========  =======  ===============

``scan_en`` and ``test_mode`` are held low in functional operation.

2 Streams
=========

Both streams transfer a beat on a rising ``clk`` edge at which valid and ready
are both high. Once valid is high it stays high with stable data until the
transfer, except across a core reset (section 5). Ready may rise and fall at
any time and never waits for valid.

The formats of ``vec_data`` and ``lbl_data`` are given in the specification,
sections 2.1 and 2.2. Labels leave in the order of the input blocks, one label
for each block that the input port places (filler blocks included, discarded
beats excluded), and no label is lost or repeated under back-pressure.

3 Register bus
==============

The register bus is an AXI4-Lite slave with 32-bit data and 8-bit byte
addresses, clocked by ``axi_clk``. Address bits [1:0] are ignored. A write's
address and data may arrive in either order or together, and one write and one
read are handled at a time. ``s_axi_wstrb`` selects the bytes written.

The register file commits a write in the ``axi_clk`` cycle that follows the
edge completing the later of the AW and W handshakes, and ``s_axi_bvalid``
rises on the edge that ends that cycle. A following write's address and data
can be taken while a response waits, and that write commits in the cycle after
the waiting response's handshake.

A response is ``OKAY`` (0) for an address in the map below and ``SLVERR`` (2)
for any other address. A read of an unmapped address returns 0, and a write to
one changes nothing. A write to a read-only register, or to read-only bits,
changes nothing and is answered ``OKAY``.

3.1 Register map
----------------

The register map is given below. Reserved bits read as 0. Offsets 0x18 and
0x1C exist in revision 2 only. In revision 1 they are unmapped, so they are
answered ``SLVERR`` and read 0. Revision 1 has two steppings (specification,
section 12). ``STATUS`` bit 3 exists in stepping 1 only and is reserved in
stepping 0 and in revision 2, and the table gives both reset values where the
steppings differ.

=======  ====================  ======  ==========================================  ========================
Offset   Name                  Access  Fields                                      Reset
=======  ====================  ======  ==========================================  ========================
0x00     ``ID``                RO      [31:16] 0x4D4C, [15:12] stepping,           0x4D4C0105,
                                       [11:8] revision (1 or 2),                   0x4D4C1105,
                                       [7:0] ``STAGES``                            0x4D4C0205
0x04     ``WEIGHT``            RW      [7:0] neighbour weight ``W``                0x00000010
0x08     ``MIN_RUN``           RW      [3:0] minimum run ``M``                     0x00000002,
                                                                                   0x00000003 in stepping 1
0x0C     ``THRESHOLD``         RW      [5:0] ``CONF_MIN``, statistics confidence   0x00000001
                                       minimum
0x10     ``STATUS``            mixed   [0] ``PROTOCOL_ERROR`` (W1C),               0x00000000
                                       [1] ``INIT_DONE`` (RO),
                                       [3] ``LABEL_STALL`` (W1C, stepping 1),
                                       [24:16] ``ROW_BLOCKS`` (RO)
0x14     ``FIELD_COUNT``       RO      [15:0] fields whose last label has been     0x00000000
                                       transferred at the label port, modulo
                                       65,536
0x18     ``DISTANCE_LIMIT``    RW      [11:0] ``DIST_MAX``, unreliable limit       0x00000FFF
0x1C     ``UNRELIABLE_COUNT``  RO      [16:0] unreliable labels of the most        0x00000000
                                       recent field whose last label has been
                                       transferred at the label port
=======  ====================  ======  ==========================================  ========================

``ROW_BLOCKS`` is the learned row length ``L``, or 0 until the first row after
a core reset has been framed. ``INIT_DONE`` is 1 once the initialization after
a core reset is complete, and it rises one ``clk`` cycle before ``vec_ready``
first rises after a core reset. ``PROTOCOL_ERROR``, ``INIT_DONE``,
``ROW_BLOCKS``, ``FIELD_COUNT``, ``UNRELIABLE_COUNT`` and ``LABEL_STALL`` are
held in the core, so a core reset clears them and a register-file reset does
not. A read returns them as they stand at the ``axi_clk`` edge that completes
the AR handshake.

``LABEL_STALL`` is set at every rising ``clk`` edge at which ``lbl_valid`` is
1 and ``lbl_ready`` is 0, that is, whenever the label port holds a label that
is not taken. A write to ``STATUS`` with ``s_axi_wstrb[0]`` set and bit 3 of
the data at 1 clears it, and a write of 0 to bit 3 changes nothing. The
clear acts at exactly one ``clk`` edge, the one halfway through the write's
commit cycle (section 3), which is one ``clk`` period before the edge at which
``s_axi_bvalid`` rises. A stall sampled at that edge sets the bit again, since
a set wins over the clear, and so does a stall at any later edge.

``ID`` reads 0x4D4C0105 in revision 1 stepping 0, 0x4D4C1105 in revision 1
stepping 1 and 0x4D4C0205 in revision 2.
``DISTANCE_LIMIT`` is configuration like ``WEIGHT``, ``MIN_RUN`` and
``THRESHOLD``, copied once a field (specification, section 9). ``DIST_MAX``
spans two byte lanes, and each lane is written only with its strobe set. The
reset value 4,095 lies above the largest weighted distance, 4,028, so no
block is unreliable until software lowers it.

``FIELD_COUNT`` and ``UNRELIABLE_COUNT`` change on the ``clk`` edge after the
transfer of the field's ``eof`` label, and a read whose AR handshake completes
on that edge or earlier returns the old count. ``UNRELIABLE_COUNT`` counts the
``eof`` label too. It holds the count of one field and does not accumulate. A
field holds at most 129,600 blocks, so 17 bits never wrap. The two counters are
separate reads, and a field can end between them. To read a matching pair,
software reads ``FIELD_COUNT``, then ``UNRELIABLE_COUNT``, then ``FIELD_COUNT``
again, and repeats when the two ``FIELD_COUNT`` values differ. A field whose
last label is lost to a core reset leaves the count at 0.

4 Concurrent requests
=====================

Where two requests meet on one register or resource, the outcome is as given
in the table below.

=============================================  =======================================================
Case                                           Outcome
=============================================  =======================================================
Write and read of one register complete        the read returns the value before the write
their handshakes in one ``axi_clk`` cycle
Write of 1 to ``PROTOCOL_ERROR`` in the cycle  the bit stays set (the new error wins)
in which a new error is detected
Stall at the ``clk`` edge at which a write     the bit stays set (the new stall wins)
clears ``LABEL_STALL`` (stepping 1)
Configuration write during the field's copy    the copy takes the value held before the write; the
(the edge at which the field enters stage 1),  write is seen by the next field
``DISTANCE_LIMIT`` included
Register-file reset reaching the registers     the field takes either the values before the reset or
on the edge of a field's copy                  the reset values; the order is free
Status read while the core is in reset         ``PROTOCOL_ERROR``, ``INIT_DONE``, ``ROW_BLOCKS``,
                                               ``FIELD_COUNT``, ``UNRELIABLE_COUNT`` and
                                               ``LABEL_STALL`` read 0
Status read in the cycle in which the core     the read returns the value held on the ``axi_clk`` edge
reset is asserted or released                  that completes the AR handshake, either before or after
                                               the reset; each field is one or the other
Read of ``FIELD_COUNT`` or                     the old count, since the counts change on the ``clk``
``UNRELIABLE_COUNT`` in the cycle in which     edge after the transfer (section 3.1)
a field's ``eof`` label is transferred
``lbl_ready`` low at a field boundary          the cascade stops with both fields in it; labels of both
                                               fields leave in order once it rises
Region-row pass against the stream's           the stream's statistics update and the table readers
statistics and table accesses                  have fixed slots or priority, and the pass works on other
                                               addresses; results do not depend on the order
Two table readers due in the same cycle        each has its own slot; the order is free and has no
                                               effect on labels
=============================================  =======================================================

5 Resets seen at the ports
==========================

Each reset acts at the second edge of its own clock after it falls
(specification, section 8.2). The streams can still transfer at the first two
``clk`` edges after ``rst_n`` falls, and those beats and labels belong to the
traffic before the reset. ``vec_ready`` and ``lbl_valid`` are low after the
second edge until the initialization ends, and ``lbl_data`` is not defined.
A block whose beat was accepted before the reset acts produces no label. The
first beat after the initialization must carry ``sof``, and the first field
after a core reset starts with the initial table of the specification,
section 5.4.

A core reset releases the vector source from its held beat. A beat still
offered after the initialization is taken then, and without ``sof`` it is
discarded as a protocol error.

The AXI handshakes can still complete at the first two ``axi_clk`` edges after
``axi_rst_n`` falls. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low after the second edge until the
bus accepts transfers again (specification, section 8.2), and a transfer still
in progress then gets no further response.
The configuration registers return to their reset values (``DISTANCE_LIMIT``
to 0x00000FFF), and ``UNRELIABLE_COUNT`` keeps its value.

The minimum reset lengths and the waits after each release are in the
specification, section 8.2. Both resets may be asserted together or apart, in
any order, and each may be asserted in any cycle of a transfer.
