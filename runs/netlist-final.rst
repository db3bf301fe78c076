Netlist simulations on the routed levels
========================================

The netlist simulations ran on the final netlists of both levels, which a
clean build of commit ``696f84f`` wrote as CI builds them
(``build/va_slice/final.v`` and ``build/chipinge_va/final.v``, with the chains
stitched), by ``make sim-reset-netlist sim-bist-netlist sim-scan-netlist``.
Cells and SRAMs are the kit's models without timing.

Memory BIST through the TAP
---------------------------

.. code-block:: text

   bist: IDCODE 1c5a0c0b as expected
   bist: run clean done within 5462 clk cycles of the start write, 32 polls
   bist: run clean: MBIST_STATUS 000001 (done 1, fail 0, macro 0, address 0x000, bit 0) as expected
   bist: run clean covered macros 0 to 17
   bist: run inject-6: MBIST_STATUS 25d29b (done 1, fail 1, macro 6, address 0x1a5, bit 37) as expected
   bist: run inject-17: MBIST_STATUS 051e47 (done 1, fail 1, macro 17, address 0x03c, bit 5) as expected

Every one of the 18 SRAMs saw the whole March C- sequence at its BIST port
(2,560 writes and reads on a 512 x 64 macro, 1,280 on a 256 x 32 one) and
passed, and both injected faults were reported with their macro, address and
bit.

Scan shift
----------

With ``scan_mode`` and ``scan_en`` high and a 20 ns shift clock, a 256-bit
pattern went through every chain intact. The chains are 1,065 to 1,070
flip-flops long (0.47% apart), 17,102 flip-flops in all.

Reset
-----

No control output was unknown after reset (``reset_x: PASS``).

Not run: the same simulations with the cells' timing.
