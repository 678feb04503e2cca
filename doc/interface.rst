Bagley-DML interface
====================

This is what a user of the lane sees at its ports and registers. It is
complete enough to verify the lane from. Where two requests can meet on one
address or resource, the outcome is stated, or the order is stated to be free.
It covers releases 1.0 to 1.3, which differ only in register behaviours
(see Registers). Release 1.2 adds spare cells to release 1.1's layout and has
release 1.1's function, so the rows for release 1.1 hold for it too.
Release 2.0 has release 1.3's function, and its ID gives version 3.

Ports
-----

=================  ===  =====  ========  ==========================================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ==========================================================
``fs_clk``         in   1      -         Frame-store clock, 100 MHz, asynchronous to the others
``fs_rst_n``       in   1      async     fs domain reset, active low
``fs_valid``       in   1      fs_clk    Beat valid
``fs_ready``       out  1      fs_clk    Beat accepted when both are high at a rising edge
``fs_data``        in   48     fs_clk    {pixel 1 tap B, pixel 1 tap A, pixel 0 tap B,
                                         pixel 0 tap A}, 12 bits each, unsigned
``fs_tag``         in   5      fs_clk    [4] start of pass, [3:0] pass index (0 to 11)
``out_valid``      out  1      core_clk  Output word valid
``out_ready``      in   1      core_clk  Word taken when both are high at a rising edge
``out_data``       out  32     core_clk  Output word, see below
``core_clk``       in   1      -         Core clock, 112.5 MHz
``core_rst_n``     in   1      async     Core domain reset, active low
``hclk``           in   1      -         AHB-Lite clock, 50 MHz
``hresetn``        in   1      hclk      AHB-Lite reset, active low, released synchronously
``hsel``           in   1      hclk      Slave select
``haddr``          in   12     hclk      Byte address
``htrans``         in   2      hclk      Transfer type (NONSEQ and SEQ start a transfer)
``hwrite``         in   1      hclk      Write
``hsize``          in   3      hclk      Transfer size (see Access rules)
``hwdata``         in   32     hclk      Write data
``hready``         in   1      hclk      Bus ready (previous transfer done)
``hreadyout``      out  1      hclk      Slave ready
``hresp``          out  1      hclk      0 OKAY, 1 ERROR
``hrdata``         out  32     hclk      Read data
``scan_clk``       in   1      -         Scan clock, 25 MHz, used for shift only
``scan_en``        in   1      async     Scan enable
``test_mode``      in   1      async     Test mode
``scan_in``        in   16     scan_clk  Scan chain inputs
``scan_out``       out  16     scan_clk  Scan chain outputs
=================  ===  =====  ========  ==========================================================

Each clock runs at the frequency given. At other frequencies the behaviour is
not specified.

Every port is on the west (frame-store side and fs_clk), east (output) or
north (AHB-Lite, core_clk, hclk, test) edge. No port is on the south edge.

Frame-store input
~~~~~~~~~~~~~~~~~

A beat is taken at each rising edge of fs_clk where fs_valid and fs_ready are
both high. fs_valid may fall without a beat being taken, and fs_data may
change while fs_valid is low. fs_ready is low while either the fs domain or
the core domain is in reset and until both have been out of reset for the
synchronizer delay, and while the ingest FIFO is full. While the accumulator
is held, fs_ready falls once the lane holds 18 beats that it has not
accumulated (16 in the ingest FIFO, 2 in the core-side registers behind it).

A pass is 960 beats of one subframe, in raster order. Its first beat carries
start of pass, and every beat carries the pass index. A band is the twelve
passes 0 to 11 in order. See the tag rules in the specification (Data flow,
Ingest). Beats that arrive out of a band, or while the lane is disabled, are
taken and discarded.

Output
~~~~~~

A word leaves at each rising edge of core_clk where out_valid and out_ready
are both high. Once out_valid is high it stays high, with out_data unchanged,
until the word is taken. Words leave in pixel order, one per pixel.

======  =====  ===============================================================
Bits    Field  Meaning
======  =====  ===============================================================
31      last   The band's last pixel (pixel 1,919)
30      first  The band's first pixel (pixel 0)
29      rhigh  Winning residual above RESID_THRESHOLD
28      alow   Amplitude below AMP_THRESHOLD
27:16   amp    Amplitude, 0 to 4,095
15:0    dist   Distance in units of 0.25 mm, 0 to 65,535
======  =====  ===============================================================

A sink that takes word p of a band (0 to 1,919) within 1,950 + p core cycles
after the first beat of that band's pass 11 is taken, or one word every two
cycles, never stalls the ingest. A slower sink stalls the ingest through the
readout interlock, and a sink that stops holds the lane without loss.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Releases 1.0 to 1.2
serve only word accesses (hsize 3'b010). Release 1.3 also serves byte and
halfword reads, with the whole word on hrdata, while writes stay word accesses
in every release. Reserved bits read 0 and ignore writes.

Release 1.1 is an ECO of release 1.0. In it a write clears a counter, and ID
gives version 2, so software tells the releases apart by ID[15:8]. Release 1.3 is a
metal-only change of release 1.2's layout that serves byte and halfword reads
(see Access rules), and its ID gives version 3. Where the releases differ, the
tables below say which rule belongs to which.

==============  ================  =========  =============  ======================================
Address         Name              Access     Reset          Fields
==============  ================  =========  =============  ======================================
0x000           ID                RO         0x444C_01nn    [31:16] 0x444C, [15:8] version,
                                             (1.0),         [7:0] NCAND. The version is 1 in
                                             0x444C_02nn    release 1.0, 2 in releases 1.1 and
                                             (1.1, 1.2),    1.2, and 3 in releases 1.3 and
                                             0x444C_03nn    2.0.
                                             (1.3, 2.0)
0x004           CTRL              RW         0x0000_0000    [0] enable
0x008           STATUS            RO,        0x0000_0001    [0] idle, [1] accumulating, from the
                                  W1C                       accumulation of a band's first pixel
                                                            to that of its last, or its abort,
                                                            [2] readout busy, from the start of
                                                            a band's pass 11 until the last read
                                                            issued for it has left the CORDICs,
                                                            [8] tag error (W1C), [9] band
                                                            aborted (W1C)
0x00C           BAND_COUNT        RO (1.0)   0              Bands read out completely
                                  WC (1.1)
0x010           ABORT_COUNT       RO (1.0)   0              Bands aborted
                                  WC (1.1)
0x014           STALL_COUNT       RO (1.0)   0              Core cycles in which the interlock
                                  WC (1.1)                  held the accumulator
0x020           SCHED0            CFG        0xD951_C840    Passes 0 to 7, four bits each
0x024           SCHED1            CFG        0x0000_EA62    Passes 8 to 11 in [15:0]
0x030 + 4s      RANGE_s           CFG        0              [15:0] unambiguous range R_s
                                                            (units of 0.25 mm), s = 0, 1, 2
0x040 + 4s      PHASE_OFFSET_s    CFG        0              [15:0] phase offset (fraction of a
                                                            turn), s = 0, 1, 2
0x050           WEIGHTS           CFG        0              [7:0] w01, [15:8] w02, [23:16] w12,
                                                            [26:24] difference shift
0x054           REF_SLOT          CFG        0              [1:0] reference slot
0x058           DIST_OFFSET       CFG        0              [15:0] signed distance offset
0x05C           AMP_THRESHOLD     CFG        0              [11:0]
0x060           RESID_THRESHOLD   CFG        0xFFFF_FFFF    [31:0]
0x100 + 16k     LATTICE_k_s       CFG        0              [17:0] signed offset O(k, s),
+ 4s                                                        k < NCAND, s = 0, 1, 2
==============  ================  =========  =============  ======================================

With NCAND = 13, for example, ID reads 0x444C_010D in release 1.0,
0x444C_020D in releases 1.1 and 1.2, and 0x444C_030D in releases 1.3 and
2.0. The counters are WC from release 1.1 on.

In SCHED0 and SCHED1 the nibble of pass p holds the slot in bits [1:0] (0 to
2) and the phase in bits [3:2] (0 for 0 degrees, 1 for 90, 2 for 180, 3 for
270). The reset value is slot 0 for passes 0 to 3, slot 1 for 4 to 7 and slot
2 for 8 to 11, with phases 0, 90, 180 and 270 in each quad.

The counters start at 0 after a core reset and wrap at 2^32. A counter that
counts in the same cycle as it is read gives the value from before the count.
In release 1.0 software cannot clear a counter. In release 1.1 a write of any
value clears it (WC), and the write data are ignored. An event that the
counter takes in the same core cycle as the clear counts after the clear, so
the counter then reads 1 and no event is lost. A read that follows the clear
gives the events counted since it.

Access rules
~~~~~~~~~~~~

================================================  =======================================  =============
Access                                            Outcome                                  Release
================================================  =======================================  =============
Read of any mapped register, a word at a          OKAY, with its value                     1.0, 1.1, 1.3
word-aligned address
Write of CTRL                                     OKAY, at any time, unless refused below  1.0, 1.1, 1.3
Write of CTRL with enable = 1 while the schedule  ERROR, enable stays 0                    1.0, 1.1, 1.3
is not one of the accepted ones or REF_SLOT is
not an active slot (or is 3)
Write of STATUS                                   OKAY; each 1 in [9:8] clears that bit    1.0, 1.1, 1.3
Write of a CFG register while enable is 0 and     OKAY, the register takes the value       1.0, 1.1, 1.3
STATUS.idle is 1
Write of a CFG register at any other time         ERROR, nothing changes                   1.0, 1.1, 1.3
Write of ID                                       ERROR, nothing changes                   1.0, 1.1, 1.3
Write of a counter                                ERROR, nothing changes                   1.0
Write of a counter, any value                     OKAY, at any time, unless refused        1.1, 1.3
                                                  below; the counter is cleared
Any access to an unmapped address, or to a        ERROR, nothing changes                   1.0, 1.1, 1.3
LATTICE address with k >= NCAND or s = 3, at
any size
Any access of a size other than a word, or at an  ERROR, nothing changes                   1.0, 1.1
address not word-aligned
Read of a mapped register as a byte (hsize        OKAY, with the whole word of that        1.3
3'b000) at any address, or as a halfword          register on hrdata and the wait states
(3'b001) with haddr[0] low                        of a word read
Read as a word at an address not word-aligned,    ERROR                                    1.3
as a halfword with haddr[0] high, or of a size
above a word (3'b011 and up)
Write of a size other than a word, or at an       ERROR, nothing changes                   1.3
address not word-aligned
Any access while the core domain is in reset      ERROR, nothing changes                   1.0, 1.1, 1.3
(as the hclk side sees it)
================================================  =======================================  =============

ERROR is the AHB-Lite two-cycle response (hresp high with hreadyout low, then
hresp high with hreadyout high). An OKAY access has wait states (hreadyout
low) while the request crosses to core_clk and back. Word reads take four or
five wait states, by the phase of core_clk, and a LATTICE read takes
NCAND + 2 core cycles more, 11 wait states at NCAND 13. Word writes take five
or six, and a write that SCHED0, SCHED1 or REF_SLOT takes holds its answer two
core cycles more (six or seven). IDLE and BUSY transfers, and transfers with
hsel low, get a zero-wait OKAY.

A transfer that starts within three hclk cycles of the previous one's end, or
first after hresetn, waits up to three cycles more while the bridge's
handshake returns to zero. After an hresetn that cut a LATTICE read short, the
first transfer can also wait for that read to finish in the core domain.

In release 1.3 the master takes the byte lanes of a byte or halfword read
from the whole word, as AHB-Lite places them (a byte at haddr[1:0] = 2 is in
hrdata[23:16], for example), and the read takes the wait states of a word read
at the same phase. The size and alignment rules come first: an access that
they refuse gets ERROR at once, whatever its address, and so does any access
while the hclk side sees the core in reset. An ERROR decided after the
crossing (a served size at an unmapped address, a refused CTRL or CFG write,
any write of ID) keeps hresp low for the wait states of that access, then
gives the two-cycle ERROR.

A status bit that is set by an event in the same cycle as software clears it
stays set. The counters' rules for the same case are given with the registers
above.

The accepted schedules have, for slots 0, 1 and 2, the quad counts (1, 1, 1),
(1, 2, 0) or (2, 1, 0), where a slot's quad count is the number of its passes
of each phase, equal for all four phases. A slot with a quad count of zero is
not active. Two frequencies means that slot 2 is not active.

Enable, idle and band abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is idle when it is not accumulating a band, has no readout in
progress and no word inside the CORDICs or the unwrapper. Words in the output
FIFO do not count. After enable is set, beats are discarded until a start of
pass 0.

Clearing enable while a band is being accumulated aborts that band. The last
beat of a band can wait in the ingest FIFO for up to about 30 core cycles
after the frame store delivers it, and a disable or fs reset before it leaves
the FIFO still aborts the band in its pass 11. A band that has finished its
pass 11 is still read out, so the lane becomes idle once the sink has taken
enough of its words for the readout to finish. A sink that has stopped keeps
the lane busy.

A band abort sets STATUS bit 9 and counts in ABORT_COUNT. A tag error also sets
bit 8. If the aborted band is in its pass 11, words already read still leave
the lane and the rest are never sent. The output never mixes words of two
bands: a band-first word that is not followed by the band-last word before
the next band-first word marks an aborted band.

Resets
------

==============  ====================  =========================================================
Reset           Minimum length        What a reset of this domain alone does
==============  ====================  =========================================================
core_rst_n      8 core_clk cycles     Clears the core domain: registers to their reset values,
                                      band state, readout, output FIFO (out_valid low). Resets
                                      the ingest FIFO from both sides (fs_ready low). AHB
                                      accesses get ERROR until the hclk side sees the core
                                      domain out of reset.
fs_rst_n        8 fs_clk cycles       Clears the fs side of the ingest FIFO and, through a
                                      synchronizer, its core side; fs_ready is low. The band
                                      being accumulated is aborted. Registers keep their values.
hresetn         2 hclk cycles         Clears the AHB slave's transfer state and the request.
                                      The register file keeps its values. A bridge access in
                                      flight may still complete in the core domain.
==============  ====================  =========================================================

The minimum lengths cover the two-flop reset synchronizers of each domain and
of the domains that see the reset, with margin. The three resets may be
asserted in any order and may overlap. A reset of one domain never makes
another domain's logic see a partial transfer: the bridge resets only its
request, acknowledge and state flops and never the held address, data,
direction or read data, and it decides OKAY or ERROR from one sampled
acknowledge.

After hresetn rises, the slave takes a transfer in the first hclk cycle. After
core_rst_n rises, the hclk side sees the core domain out of reset within
3 core_clk cycles plus 3 hclk cycles, and accesses before that get ERROR. After
fs_rst_n and core_rst_n are both high, fs_ready rises within 4 cycles of the
slower of fs_clk and core_clk.

No port accepts a transfer while the logic behind it is in reset: fs_ready is
low, out_valid is low, and the AHB slave answers ERROR (core in reset) or
holds hreadyout high without taking a transfer (hresetn low).

Test mode and the tester's order
--------------------------------

In functional mode test_mode and scan_en are low. The tester keeps this order,
so that no clock glitches and each controller gives exactly two capture
pulses:

1. With scan_clk low, raise test_mode. Keep resets inactive (high) for the
   whole test session.
2. Wait at least four cycles of both core_clk and fs_clk, so that both
   controllers have closed their gates.
3. With scan_clk and hclk low, raise scan_en. Shift with scan_clk.
4. For capture, stop scan_clk low, hold hclk low, and lower scan_en. Hold
   scan_en low for at least eight cycles of the slower of core_clk and fs_clk
   (80 ns). Each controller passes exactly two pulses of its functional clock,
   starting three to four functional cycles after scan_en falls. Pulse hclk
   as needed for the hclk chain's capture, ending with hclk low.
5. With scan_clk and hclk low, raise scan_en again and shift out.
6. To leave test mode, lower scan_en (scan_clk and hclk low), which captures
   once more, wait eight cycles of the slower clock, then lower test_mode. The
   gates open again within four functional cycles.

After each change of scan_en the tester waits at least one scan_clk period
(40 ns) before the next scan_clk rise and one hclk period (20 ns) before the
next hclk rise. scan_en and test_mode reach the clock muxes' selects through
the layout's buffer trees (up to 13 ns at ss), and a select must not change
while its clock inputs are high. The controllers' three to four functional
cycles count from the arrival of scan_en at their synchronizers, which at ss
comes a few nanoseconds after the pin.

During shift the functional clocks may run or stop. test_mode and scan_en
change only as listed. The 16 chains have scan_in[n] as input and
scan_out[n] as output.
