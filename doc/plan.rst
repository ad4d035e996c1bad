rxfp design specification
=========================

rxfp is the receive path of the Ethernet-over-SONET line chip, between the SFI-4 gearbox on the west edge and the
GFP decapsulator on the east edge. It finds the OC-192 frame in 96-bit line words, descrambles them, checks B1 and
B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with their B3 and H4 bytes, and deskews up to eight
virtually concatenated groups (VC-4-Xv) in a buffer of nine two-port SRAM macros. Each group's payload leaves east in
sequence order, 96 bits a cycle, under valid/ready. The aligned, descrambled line word and a frame pulse go east too,
to the transmit framer for line loopback, with a fixed latency.

The block is one flat level in IHP SG13G2 with 13 SRAM macros. rx_clk (recovered) and sys_clk (local) run at
103.68 MHz (9.645 ns) and are asynchronous to each other and to the 50 MHz pclk of the APB port. The ports and
registers are specified in the interface note (doc/interface.rst).

@SECTIONS@
