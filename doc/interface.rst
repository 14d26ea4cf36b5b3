Cutbank-ASW interface specification
===================================

This document specifies what is seen at the ports and registers of
`cutbank_asw`. The function that maps a frame's images and settings to its
disparities is given in the specification's Algorithm section.

Ports
-----

=================  ====  =====  ==========  ==========================================
Port               Dir   Width  Clock       Function
=================  ====  =====  ==========  ==========================================
clk                in    1                  core clock, 120 MHz
aclk               in    1                  AXI4-Lite clock, 60 MHz, `clk` divided by
                                            two, rising with every other `clk` edge
rst_n              in    1      async       core reset, low active
aresetn            in    1      async       AXI4-Lite reset, low active
pix_in_valid       in    1      clk         pixel stream valid
pix_in_ready       out   1      clk         pixel stream ready
pix_in_data        in    16     clk         [7:0] reference pixel, [15:8] target pixel
pix_in_sof         in    1      clk         first pixel of a frame
disp_out_valid     out   1      clk         disparity stream valid
disp_out_ready     in    1      clk         disparity stream ready
disp_out_data      out   16     clk         [4:0] disparity, [14:5] cost, [15] set when
                                            the cost is 1023
disp_out_sof       out   1      clk         first pixel of a frame
disp_out_eol       out   1      clk         last pixel of a row
s_axi_awaddr       in    8      aclk        write address
s_axi_awvalid      in    1      aclk
s_axi_awready      out   1      aclk
s_axi_wdata        in    32     aclk
s_axi_wstrb        in    4      aclk        byte strobes
s_axi_wvalid       in    1      aclk
s_axi_wready       out   1      aclk
s_axi_bresp        out   2      aclk        OKAY (0) or SLVERR (2)
s_axi_bvalid       out   1      aclk
s_axi_bready       in    1      aclk
s_axi_araddr       in    8      aclk        read address
s_axi_arvalid      in    1      aclk
s_axi_arready      out   1      aclk
s_axi_rdata        out   32     aclk
s_axi_rresp        out   2      aclk        always OKAY
s_axi_rvalid       out   1      aclk
s_axi_rready       in    1      aclk
scan_en            in    1                  scan shift enable, 0 in operation
scan_mode          in    1                  test mode, bypasses the reset
                                            synchronizers, 0 in operation
scan_in            in    8                  scan chain inputs
scan_out           out   8                  scan chain outputs
=================  ====  =====  ==========  ==========================================

Both streams follow the usual valid/ready rules: a transfer happens on a
rising edge of `clk` where valid and ready are both high, and the sender holds
valid and its data until then. The block's outputs come from flops. The
handshake outputs (`pix_in_ready`, `disp_out_valid` and the AXI4-Lite ready
and valid outputs) also pass an AND gate with their domain's synchronized
reset (section Resets).

Pixel stream
------------

A frame is W x H pixel pairs in row order, the first one flagged by
`pix_in_sof`. Frame alignment works as follows.

* Outside a frame (after a reset, after a frame's last pixel, or while
  `enable` is low), pixels are accepted and dropped until one carries
  `pix_in_sof`.
* Pixels pass through a 32-entry input queue, and the rules here apply where
  they leave it. A flagged pixel outside a frame waits at the head of the
  queue while the previous frame is still in process (status `busy`), so at
  most 32 pixels of a new frame are accepted at the port before the previous
  frame's last output word, and ready is then low. Once `busy` is low the
  flagged pixel starts a frame when `enable` is 1 and either `commit` is 1 or
  the core holds settings from an earlier commit (status `loaded`). Otherwise
  it is dropped.
* A frame that has started runs to its end, whatever `enable` does later.
* When a frame's last pixel is followed by a pixel without the flag, the
  sticky error `sof_missing` is set and that pixel is dropped.
* A flagged pixel inside a frame sets the sticky error `sof_early`. The block
  then completes the current frame with zero pixels, holding `pix_in_ready`
  low, and handles the flagged pixel as outside a frame. The output therefore
  always carries whole frames.

`pix_in_ready` is low while the core is in reset, while zero pixels are being
inserted and while the input queue is full.

Disparity stream
----------------

The block outputs one word per pixel, in row order, for every frame that
started. `disp_out_sof` marks pixel (0, 0) and `disp_out_eol` marks column
W - 1 of every row.

The post-filter must accept each row of W pixels within 1,800 cycles of the
row's first valid. The engine holds its row budget of 8,000 cycles only under
that condition. Slower acceptance stalls the engine without loss of data.

Registers
---------

The register file is an AXI4-Lite slave with 32-bit data and byte addresses.
Address bits [1:0] are ignored. Addresses not listed read 0 and ignore writes,
with response OKAY. Bits outside a register's fields read 0.

=======  ===========  =====================================================  ==========
Address  Name         Fields                                                 Reset
=======  ===========  =====================================================  ==========
0x00     CONTROL      [0] enable, [1] commit                                 0x0
0x04     STATUS       [0] busy, [1] loaded (read only), [2] sof_early,        0x0
                      [3] sof_missing, [4] frame_done (sticky, write 1 to
                      clear; [4] added in release 1.2; clear of [2] and [3]
                      acts once from release 1.3)
0x08     WIDTH        [8:0] frame width, 64 .. 376                           376
0x0C     HEIGHT       [7:0] frame height, 8 .. 240                           240
0x10     RANGE        [5:0] disparity range N_d, 1 .. 32                     32
0x14     SHIFT        [2:0] vertical shift, [6:4] horizontal shift            0x22
0x18     V_OFFSET     g[m] at [4m+3:4m], m = 0 .. 4, vertical pass           0x43210
0x1C     H_OFFSET     g[m] at [4m+3:4m], m = 0 .. 4, horizontal pass         0x43210
0x20     V_TABLE_LO   entry e at [4e+3:4e], e = 0 .. 7, vertical pass        0x89ABCDEF
0x24     V_TABLE_HI   entry e at [4(e-8)+3:4(e-8)], e = 8 .. 15              0x01234567
0x28     H_TABLE_LO   as V_TABLE_LO, horizontal pass                         0x89ABCDEF
0x2C     H_TABLE_HI   as V_TABLE_HI, horizontal pass                         0x01234567
0x30     REVISION     [7:4] major, [3:0] minor release number (read only;    0x17
                      added in release 1.3)
=======  ===========  =====================================================  ==========

The reset tables give entry e the weight 15 - e.

Writes
~~~~~~

A write is accepted when the address and data are both valid and no write
response is pending. The ready flags rise one `aclk` cycle after both valid
flags, so with `s_axi_bready` held high two accepted writes are at least three
`aclk` cycles apart. A read is accepted when no read response is pending, and
its response is valid one `aclk` cycle later. Byte lanes whose strobe is low
keep the register's current bytes. WIDTH, HEIGHT and RANGE are then clamped as
unsigned 32-bit values to their limits: a value below the minimum is stored as
the minimum, one above the maximum as the maximum, and the register reads back
the stored value.

The settings are the registers WIDTH to H_TABLE_HI. While `commit` is 1, a
write to a setting changes nothing and is answered with SLVERR. CONTROL and
STATUS can always be written. Writing CONTROL with `commit` 0 cancels a pending
commit.

Settings copy
~~~~~~~~~~~~~

`enable` and `commit` are sampled when a flagged pixel leaves the input queue
outside a frame. If the pixel starts a frame and `commit` is 1, all settings
are copied into the core, status `loaded` is set and `commit` returns to 0
within three `clk` cycles. A frame uses the copied settings from its first
pixel to its last output, so a multi-word update takes effect as a whole at
one frame's start. A frame that starts with `commit` 0 uses the settings of
the last copy.

Status
~~~~~~

============ ==========================================================================
Bit          Meaning
============ ==========================================================================
busy         a frame has started and its last output pixel has not been transferred
loaded       the core holds settings from a commit since the last reset of either domain
sof_early    a flagged pixel arrived inside a frame
sof_missing  the pixel after a frame's last pixel had no flag
frame_done   a frame has ended since the bit was last cleared (added in release 1.2)
============ ==========================================================================

`sof_early` and `sof_missing` are set where the pixel that causes them leaves
the input queue. With the queue empty, a pixel transferred on `clk` edge E is
at the head after edge E + 1 and can leave on edge E + 2. That edge samples
`enable` and `commit`, sets `busy` when the pixel starts a frame, and sets its
error.

`frame_done` is set on the `clk` edge on which `busy` falls, which is one cycle
after the edge that transfers the frame's last output word (`disp_out_eol` of
the last row). The two bits change together, so a read that sees `busy` low
after a frame also sees `frame_done` high until software clears it. The bit
tells software that cannot see `busy` low between back-to-back frames that a
frame has ended since its last clear. It does not count frames, because two
frames that end between clears read as one and a frame that ends on the edge
before the clear acts is cleared unseen.

A write of STATUS with the strobe of byte lane 0 high clears each of
`sof_early` (bit 2), `sof_missing` (bit 3) and `frame_done` (bit 4) whose
data bit is 1. Bits 0 and 1 are read only. The clear is registered on `aclk` and takes effect
on the first `clk` edge after the `aclk` edge that accepts the write. It acts
on that edge only, so an event on that edge or any later one leaves the bit at
1. An event on the edge before it is cleared. A read accepted on the edge that
sets or clears a bit returns the value before that edge. The core reset
clears the three bits; `aresetn` alone keeps them.

Release 1.1 reads bit 4 as 0, so software tells release 1.2 from 1.1 by
`frame_done` reading 1 after a frame has ended.

Erratum of releases 1.0 to 1.2: their clear of `sof_early` and `sof_missing`
acts on both `clk` edges for which the registered clear is high, the first
edge after the accepting `aclk` edge and the one after it. An error flagged on
the first of them is therefore cleared on the second and lost. Release 1.3
clears these two bits as it clears `frame_done`, on the first edge only.

Revision
~~~~~~~~

REVISION (0x30) reads the release number: the major number in bits [7:4] and
the minor number in bits [3:0], so 0x17 in release 1.7. Bits [31:8] read 0.
The register is read only: a write is accepted, changes nothing and is
answered OKAY, as writes to the other read-only bits and unlisted addresses
are. Its value does not depend on either reset, so a read accepted during
`rst_n` or on the first `aclk` edge on which `aresetn` lets the port accept a
read returns the release number. Releases 1.0 to 1.2 read 0 at 0x30, as at any
unlisted address, so software tells them from release 1.3 and later by
REVISION reading 0.

From release 1.4 on, each bit of the number comes from a tie cell of its own
(``u_regs.u_revision``), which synthesis and the layout keep with its net and
leave out of every repair. A later number is set in metal alone: the read
logic of each bit that changes is moved from its own tie net to a tie net of
the other value, another REVISION bit's or a spare group's low tie net, and the
tie cell left without a load stays in place. Release 1.3's value was built on
spare gates of release 1.2's layout, described in the release history.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
read and write of one register accepted on      the read returns the value before the write
one edge
write of CONTROL on the edge where the core     `commit` reads 0 afterwards and the frame uses
takes a commit                                  the copied settings; `enable` takes the written
                                                value
write of a setting on the edge where the core   SLVERR, no change
takes a commit
write of a setting while `commit` is 1          SLVERR, no change
write of 1 to a status bit on the edge where    the bit reads 1 afterwards (the event wins)
the same event sets it again
write of 1 to `frame_done` and a frame end on   the bit reads 1 afterwards; the clear acts
the edge the clear acts on or the next one      once, on its first `clk` edge (release 1.2)
write of 1 to `sof_early` or `sof_missing` and  the bit reads 1 afterwards; the clear acts
its error on the edge the clear acts on or the  once, on its first `clk` edge (release 1.3;
next one                                        releases 1.0 to 1.2 lose an error on the
                                                first edge, see the erratum under Status)
one write of 1 to bits 2, 3 and 4               each bit is cleared on the same `clk` edge,
                                                and an event of any of them on that edge or
                                                the next one leaves that bit at 1
read of STATUS accepted on the edge where       the read returns the value before the edge
a status bit is set or cleared
write of STATUS accepted while `rst_n` holds    the status bits read 0 during the reset, and
the core in reset                               the clear changes nothing after it
`aresetn` while a clear is in flight            the clear still acts once, on its first `clk`
                                                edge, since it is registered before the reset
                                                can take effect
read of REVISION during either reset or on      the release number, whenever the port
the first edge after it                         accepts the read
status read during or after a core reset        0 in every bit until the next event
a frame start and a pixel of the previous       cannot meet: the frame starts only when `busy`
frame's output                                  is low
a core reset on the edge of a settings copy     `commit` may still read 1 afterwards; the next
                                                frame then copies the settings again
winner buffer port A and port B                 never on one address in one cycle, and port A
                                                has one user a cycle (checked by assertions)
==============================================  ===============================================

Resets
------

The two resets are independent. Each passes two flops of its own clock. With
the port falling between rising edges k and k + 1 of that clock, the
domain's handshake outputs are low after edge k + 2 and its logic is cleared
on edge k + 3, so no transfer completes on the edge on which the reset acts
or while it holds. With the port rising between edges k and k + 1, edge k + 3
is the first on which the domain runs. Each reset must stay low for at least
two cycles of its own clock. A shorter pulse may be missed. In `scan_mode`
the port drives its domain directly, so the handshake outputs follow it low
at once and the logic is cleared on the first edge after it falls.

A write or read that the AXI4-Lite port accepted before `aresetn` acts gets
its response only if the response is transferred on an earlier edge than the
one on which the reset acts. Otherwise the response is dropped with the
reset, and the master must not wait for it.

=========================  ===========================================================
Reset                      Effect
=========================  ===========================================================
rst_n alone                clears the input queue, frame state, line-buffer schedule,
                           lanes, winner control, output queue and the status bits;
                           `pix_in_ready` and `disp_out_valid` are low during it. The
                           AXI4-Lite registers keep their values and keep answering.
                           Status reads 0, `frame_done` included, until the next
                           frame ends. `loaded` is cleared, so no frame starts
                           until software sets `commit` again.
aresetn alone              returns every register to its reset value and holds all
                           AXI4-Lite ready and valid outputs low. A frame in process
                           finishes with the settings it copied. The status bits live
                           in the core and are not cleared, except `loaded`, so no new
                           frame starts until software sets `commit` again.
                           `frame_done` keeps its value through `aresetn` alone.
                           REVISION is a constant and reads the release number whenever a
                           read is accepted.
=========================  ===========================================================

Initialisation
--------------

After both resets, software writes the settings it needs, then writes CONTROL
with `enable` and `commit` both 1. The next flagged pixel starts a frame with
those settings. To change settings between frames, software waits until
`commit` reads 0, writes the settings, and sets `commit` again.
