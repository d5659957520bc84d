.. ------------------------------------------------------------------
.. specification.rst    LBP tracker block specification
.. ------------------------------------------------------------------

=======================================
LBP Target Tracker: Block Specification
=======================================

1. Design
=========

The block ``lbp_tracker`` follows one 32 x 32 pixel object window in a sensor
stream of 540 Mpixel/s and returns the window's new position once per frame.
The stream arrives as four 8-bit pixels per clock at 135 MHz. For every tracked
frame the block captures a 40 x 40 search region around the window, forms
8-neighbour local binary pattern (LBP) codes, maps them to 59 uniform classes,
builds one reference and nine candidate histograms in each of eight
subregions, and moves the window to the candidate with the smallest sum of
absolute differences (SAD) against the reference. The winner's histograms
become the reference for the next frame. The feature and the matching follow
the letter on an LBP-based tracking algorithm and heterogeneous vision chip
architecture (sections "Proposed tracking algorithm" and "Proposed vision chip
architecture"), and the bit-serial processing element follows "A Digital
Vision Chip Specialized for High-Speed Target Tracking" (section III, Chip
Architecture).

The block is implemented flat, as one level named ``lbp_tracker``, in IHP
SG13G2 on Metal1 to TopMetal1. A 177-bit write stream of the neighbouring
blocks crosses it west to east in exactly two clock cycles.

The units are listed in the following table with their modules and the clock
that each one runs on.

=========================  ==========================================  ======  ===========================
Unit                       Modules                                     Clock   Macros
=========================  ==========================================  ======  ===========================
Region capture             ``trk_capture``                             clk     2 x 1P 256x32
Bit-serial array           ``trk_pe_array``, ``trk_pe``                clk     none
Code bus                   ``trk_code_bus``, ``trk_uniform_map``       clk     none
Patch processor (8)        ``trk_patch``                               clk     1 x 2P 256x32 each
Match and result port      ``trk_match``                               clk     none
Sequencer                  ``trk_sequencer``                           clk     none
Register file              ``trk_regfile``                             pclk    none
Through-bus pipeline       ``trk_through``                             clk     none
=========================  ==========================================  ======  ===========================

The sequencer holds the frame control, the applied configuration, the
counters and the core side of the register crossings. Every SRAM, clock gate
and synchronizer is instantiated through a wrapper: ``trk_sram_1p``,
``trk_sram_2p``, ``trk_clock_gate``, ``trk_sync`` and ``trk_reset_sync``.

The array width is the parameter ``COLUMNS`` (8 to 24, a multiple of 4). Its
value is set from the first synthesis, in section 12.

2. Frame Update
===============

This section defines the result of a frame update bit for bit. The reference
model in ``model/`` implements it, and the testbench compares the block with
the model.

2.1 Coordinates
---------------

Pixel (x, y) is column x and row y of the frame, with (0, 0) at the first pixel
of the frame. The window position (wx, wy) is the window's top-left pixel. The
search region is the 40 x 40 pixels with origin (ox, oy) = (wx - 4, wy - 4).
Region pixel (c, r) is frame pixel (ox + c, oy + r).

The code area is the 36 x 36 codes at region columns and rows 2 to 37. Code
(i, j) of the code area is centred on region pixel (i + 2, j + 2). The window
covers code-area columns and rows 2 to 33.

The position is held in the range 4 <= wx <= W - 36 and 4 <= wy <= H - 36,
where W and H are the applied frame width and height. Clamping replaces a
value below the range with the lower bound and a value above it with the upper
bound. A bundle with W or H below 40 is never applied while enabled, so the
range is never empty. An applied bundle with W or H below 40 leaves the
position unchanged.

2.2 LBP code
------------

Each code has one bit for each of the 8 neighbours of its centre pixel. A bit
is 1 when the neighbour is greater than or equal to the centre. The bits are
numbered clockwise from the top left, the circular order that the uniform
mapping assumes. With x to the right and y downwards, the following table
gives the neighbour offset of each bit.

=====  =========  =====  =========
Bit    Offset     Bit    Offset
=====  =========  =====  =========
0      (-1, -1)   4      (+1, +1)
1      (0, -1)    5      (0, +1)
2      (+1, -1)   6      (-1, +1)
3      (+1, 0)    7      (-1, 0)
=====  =========  =====  =========

2.3 Uniform classes
-------------------

A code is uniform when its 8 bits, read as a circle, change value at most
twice. The 58 uniform codes are numbered 0 to 57 in increasing order of the
code value, and every other code belongs to class 58. Code 0x00 is class 0 and
code 0xFF is class 57.

2.4 Subregions and candidates
-----------------------------

Patch processor p (0 to 7) owns the subregion of 8 columns by 16 rows at window
columns 8 (p mod 4) to 8 (p mod 4) + 7 and window rows 16 (p div 4) to
16 (p div 4) + 15. Its margin window adds 2 codes on every side: code-area
columns 8 (p mod 4) to 8 (p mod 4) + 11 and rows 16 (p div 4) to
16 (p div 4) + 19. Local coordinates (lx, ly) count from the margin window's
top-left code, so the unshifted subregion is 2 <= lx <= 9 and 2 <= ly <= 17.

Candidate k (0 to 8) has the offset (dx, dy) = ((k mod 3) - 1, (k div 3) - 1),
so candidate 4 is the centre and the others follow in row-major order. With
the step s (1 or 2), candidate k of processor p is the histogram of the classes
of the codes at 2 + s dx <= lx <= 9 + s dx and 2 + s dy <= ly <= 17 + s dy.
Each candidate histogram counts exactly 128 codes.

2.5 SAD and match
-----------------

The partial SAD of candidate k in processor p is the sum over the 59 bins of
the absolute difference between the candidate's bin and the reference's bin.
Both histograms count 128 codes, so a partial SAD is at most 256 and fits in 9
bits. The SAD of candidate k is the sum of its eight partial SADs, at most
2,048 in 12 bits.

The winner is the candidate with the smallest SAD. On a tie the centre wins,
and otherwise the first in row-major order. The new position is
(wx + s dx, wy + s dy) of the winner, clamped as in section 2.1. The result is
the new position with the winner's SAD.

2.6 First frame and adoption
----------------------------

Acquisition sets the position to the initial position from the registers,
clamped, and marks the next tracked frame as the first. The first frame's
update builds all candidate histograms, skips the SAD, takes the centre as the
winner with SAD 0, and so returns the initial position. The mark stays until
an update completes, so when the first frame's capture is abandoned, the next
tracked frame is the first. Every update ends with adoption: each processor
takes its winning candidate's histogram as the reference for the next frame.

2.7 Frame control
-----------------

A frame starts with the beat that carries ``pix_frame_start``. The core decides
at that beat, in the following order.

1. A pending configuration bundle is applied or refused when no update or clear
   is running (section 6.3).
2. When the core is disabled, the frame is ignored and nothing is counted. A
   region capture in progress is dropped without counting.
3. When an update is running, the frame is skipped and ``FRAMES_SKIPPED``
   counts it.
4. Otherwise the frame is tracked. A region capture still in progress from the
   previous frame is abandoned and counted in ``FRAMES_ABANDONED``, and no
   update starts from it.

A region is complete from the cycle in which its last beat (the beat holding
region column 39 of region row 39) is taken at the ports, and a frame start
from then on finds an update running. The update of a tracked frame starts
once the last word of its region has been written and any clear has finished. ``FRAMES_TRACKED`` counts each completed
update. A result that completes while the previous one still waits on the
result port is dropped and counted in ``RESULTS_DROPPED``, and the waiting one
stays. ``FRAMES_SKIPPED`` and ``FRAMES_ABANDONED`` change one cycle after the
frame start that they count, so that their decode and their counters lie on
two register paths.

3. Units
========

3.1 Region capture
------------------

The pixel inputs are registered at the ports and once more before use. A line
starts with a beat that carries ``pix_line_start`` or ``pix_frame_start``. The
capture counts rows and beats, so beat b of row y holds pixels 4b to 4b + 3 in
bytes 0 to 3, with the leftmost pixel in ``pix_data[7:0]``.

Region word w of region row r holds region columns 4w to 4w + 3 in bytes 0 to
3. The origin's misalignment ox mod 4 is removed by a byte rotator and one
holding word. Region row r is written to bank r mod 2 at address
(r div 2) x 10 + w, so each bank holds 20 rows of 10 words. The capture ends
when row 39 has been written.

3.2 Bit-serial array
--------------------

The array holds COLUMNS x 8 processing elements and a halo ring, so it loads
(COLUMNS + 2) x 10 pixels. It covers the code area in tiles of COLUMNS x 8
codes. Tile column i starts at code-area column min(i COLUMNS, 36 - COLUMNS)
and tile row j at code-area row min(8 j, 28), so no tile reads outside the
region. Each code is delivered once, by the first tile that holds it.

A tile load reads one word from each bank in a cycle: a row pair of an odd and
an even region row. A tile starting at code-area column t begins at region
column t + 1, byte 1 of a word, so it reads COLUMNS / 4 + 1 words a row and
5 (COLUMNS / 4 + 1) cycles in all.

Each element holds its loaded pixel, a shift copy, 8 borrow bits and a code
register. The compute takes 8 cycles, least significant bit first. In each
cycle every element subtracts its own pixel bit from each neighbour's bit with
its borrow, so after 8 cycles the borrow of a neighbour is 1 exactly when the
neighbour is less than the centre. The code bit is the inverted borrow. The
load of the next tile overlaps the compute and drain of the current one, and
the codes are held in the code registers, so that the next compute overlaps
the drain.

The array drains each tile as groups of four adjacent codes, one group a
cycle, with the group's code-area row (0 to 35) and group column (0 to 8).
Group column g holds code-area columns 4g to 4g + 3.

3.3 Code bus
------------

The code bus maps the four codes of a group to their classes and broadcasts
the group, one a cycle, through a root register at the centre, one register
stage for each side and an input register in every processor. A processor
writes every group inside its margin window to its code words. The bus has a
fixed latency, so the codes phase ends a fixed 8 cycles after the array's last
group.

3.4 Patch processor
-------------------

Each processor owns one two-port SRAM, whose map is given in section 5. It
runs four commands: clear all ten slots, build the histograms, compute the
partial SADs, and adopt a winner.

The histogram phase reads the 60 code words on port A and, for each code in
row-major order of the margin window, increments the code's class bin in every
candidate that contains the code, one increment a cycle. A code contained by no
candidate takes one cycle. A code word read takes one cycle of port A.

The increment is a read-modify-write of one SRAM word, at one increment a
cycle, back to back to the same word. The SRAM inputs come from registers. A
read sampled by port A at edge j has its ``DOUT`` registered at j + 1, the
modified word enters the write-data register at j + 2, and port B writes it
at j + 3. A read therefore misses the writes of the three increments before
it, and the oldest of them lands on the same edge. The newest (j - 1) is taken
from the write-data register inside the loop. The writes of j - 2 and j - 3
are compared with the read address one cycle ahead and merged into a
registered bypass word, the newer winning. The loop closes through the
write-data register, a 3:1 word select (write data, bypass word, registered
``DOUT``), the byte increment and back to the write-data register. The SRAM
wrapper asserts that no read meets a write of the same address on one edge
unless the read is marked as forwarded, because the kit's model returns the
old word there and would hide a missing bypass.

The SAD phase reads each candidate's 15 words on port A beside the reference's
on port B, and adds four byte differences a cycle into a 9-bit partial SAD.
The candidates are read in the order 4, 0, 1, 2, 3, 5, 6, 7, 8, and each
partial SAD leaves the processor with its candidate index.

Adoption makes the winner's slot the reference slot and then clears the nine
other slots with both ports, two words a cycle (68 cycles). The clear of all
ten slots takes 75 cycles.

3.5 Match and result port
-------------------------

The match logic adds the eight partial SADs of each candidate as they arrive
and keeps the first smallest in the arrival order, which gives the tie rule of
section 2.5. It holds the window position, moves and clamps it, and presents
the result on the valid/ready port (section 4 of the interface document). The
result port is loaded only after adoption has finished, so a rising
``res_valid`` marks the end of an update.

3.6 Register file and crossings
-------------------------------

The register file runs on pclk. Its registers and their reset values are given
in the interface document. Configuration crosses to the core as one bundle,
and status crosses back as another (section 6.3).

3.7 Through bus
---------------

``trk_through`` delays all 177 bits by exactly two clk cycles in two register
stages without reset. A word that enters during a reset of either domain
leaves two cycles later like any other, and the outputs follow the inputs from
the second clk edge after power-up.

4. Update Schedule
==================

The update runs in phases. The following table gives the cycles of each phase
at COLUMNS 12, as the unit testbenches measure them, and the total that the
top-level testbench measures. Other widths are in section 12.

===================================================  =======
Phase                                                Cycles
===================================================  =======
Codes: 15 tiles of 12 x 8 codes, 324 groups          373
Bus flush                                            8
Histograms at step 1: 60 code reads, 1,152           1,277
increments, 60 codes outside every candidate
SAD: 9 x 15 words and the last result                139
Adoption clear                                       68
Sequencing and result, the remainder                 18
Total, against 2,500                                 1,883
===================================================  =======

At step 2 every code lies in some candidate, and the histograms take 1,221
cycles. The testbench reports the largest update of its sustained workload,
from the region's last pixel at the ports to ``res_valid``, as ``FIGURE
update_cycles``.

5. Memories
===========

All ten SRAMs are the kit's macros, placed at R0 or MX. Clock to ``DOUT`` is
5.3 ns at the slow corner, so every ``DOUT`` bit goes straight into a register
placed at its pin, and every SRAM input comes from a register. ``A_DLY`` and
``B_DLY`` are tied to 1, the byte masks to all ones and the BIST inputs to 0.

The following table lists the instances.

===========================  ===================================  ============================  ===========
Instances                    Macro                                Contents                      Words used
===========================  ===================================  ============================  ===========
``u_capture.u_bank0``,       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  even and odd region rows      200 of 256
``u_capture.u_bank1``
``u_patch[0..7].u_sram``     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  codes, 10 histogram slots     210 of 256
===========================  ===================================  ============================  ===========

The patch SRAM map is given in the next table. A code word holds the classes
of four adjacent codes, byte k for group column position k. A histogram word
holds four 8-bit bins, bin 4i + k in byte k of word i. Bin 59 is never counted.

===========  ================================  ==============================================
Words        Contents                          Address
===========  ================================  ==============================================
0 to 59      codes of the margin window        3 (row - 16 (p div 4)) + (group - 2 (p mod 4))
60 to 209    slots 0 to 9, 15 words each       60 + 15 slot + i
===========  ================================  ==============================================

The reference slot is a 4-bit register, 0 after reset. Candidate k uses slot
k when k is below the reference slot, and slot k + 1 otherwise.

6. Clocks, Resets and Modes
===========================

6.1 Clocks and modes
--------------------

The block has two clock domains, asynchronous to each other. ``clk`` runs at
7.407 ns (135 MHz) and ``pclk`` at 20 ns (50 MHz). In the mode ``func``,
``scan_en`` and ``test_mode`` are 0. In the mode ``shift`` both are 1 and both
clocks run at 40 ns. Setup uncertainty is 0.22 ns and hold uncertainty
0.05 ns, with 5% derates early and late. Timing is signed off at slow
(1.08 V, 125 C) and fast (1.32 V, -40 C).

``pclk`` must run at 8 MHz or faster. The register file must sample the
core's ready level during its low pulse of at least 75 ``clk`` cycles, which
needs 4 MHz, and must capture a status bundle whose request a core reset has
changed, up to four ``pclk`` periods later, before the core's next status
launch at the end of that pulse, which needs 8 MHz.

Unit clock gates (``trk_clock_gate`` on ``sg13g2_slgcp_1``) stop the array,
the code bus and each patch processor outside their phases. The enable drives
``GATE`` and ``scan_en`` drives ``SCE``. Every clear runs with the processors'
gates open.

6.2 Resets
----------

Each reset is asserted asynchronously and released through ``trk_reset_sync``
in its own domain, two stages. ``test_mode`` selects the reset pin in place of
the synchronizer's output, so that the pins control the flops directly in
test. A reset of one domain alone leaves the other running. The through bus
has no reset.

After a core reset the sequencer clears all ten slots of every processor and
holds its ready level low until the clear has finished, at least 75 cycles.
A core reset sets the window position to (0, 0).
No pixel beat is accepted and no result is presented while the core is in
reset. While the register file is in reset, and up to the first ``pclk`` edge
after the release of its synchronized reset, ``pready`` is 0.

6.3 Crossings
-------------

The configuration bundle crosses from pclk to clk with a toggle handshake. The
register file loads the bundle register from the registers and inverts its
request bit. The request is open while the request bit differs from the
synchronized acknowledge. The bundle register is held while a request is open
and has no reset, so a register-file reset cannot change it while the core
samples it. A write to CTRL, INIT_POS or FRAME_SIZE takes effect in the
access cycle that completes it, with ``pready`` 1, and marks the registers as
changed. Changed registers go out in the next transfer once no request is open
and the synchronized ready level is 1. A rise of the ready level marks the
registers even when a transfer leaves on the same edge, so one more transfer
follows. The first transfer after a register-file reset carries the reset
values, so the core applies ENABLE 0 before any later write reaches it.
Registers written before that transfer leaves go out in the next one.

The core sees a request when the synchronized request bit differs from its
acknowledge bit. It applies or refuses the bundle at the next frame start that
finds no update or clear running, and then sets its acknowledge bit equal to
the request. A bundle is refused when its enable bit is 1 and its width or
height is below 40. A refused bundle leaves the core's configuration as it
was, sets the refused flag and counts in ``CONFIG_REFUSED``. A bundle with
enable 0 is always applied. An applied bundle clears the refused flag.

Applying a bundle with enable 1 starts an acquisition when the core was
disabled or when the bundle's acquire bit differs from the last applied one.
The acquisition clamps the initial position, clears all ten slots, and marks
the next tracked frame as the first. The frame whose start applies the bundle
is captured while the clear runs, and its update waits for the clear. Without
acquisition, an applied bundle clamps the current position to the new frame
size.

The core's ready level crosses back through a synchronizer. The register file
marks its registers as changed whenever the ready level rises, so after a
reset of either domain alone the core ends up holding exactly the registers'
contents. The ready level stays low for the whole post-reset clear, over
550 ns, so ``pclk`` at 4 MHz or faster samples the low level.

The status bundle crosses from clk to pclk in the same way. The core launches
a transfer whenever its status differs from the last one sent and no transfer
is open, and once after every core reset. The comparison with the last status
sent is registered, so a transfer leaves one cycle after the status changes.
The register file captures the bundle when it sees the request and
acknowledges it. The status bundle register has no reset and loads only at a
launch, which waits for the ready level. A core reset can change the request bit while the register file
samples the bundle, and the bundle then still holds the last status sent.
When the reset returns the request bit to a value that the register file has
already acknowledged, the register file captures the held bundle once more.

A register-file reset returns the acknowledge bit to 0 at any time, so the
synchronized acknowledge can move without a transfer. With the request bit at
0, an open request then closes without a capture. With the request bit at 1,
the register file captures the held bundle after its reset. A launch on the edge
where the synchronized acknowledge falls closes its request at once, and the
registered comparison, still made against the bundle that this launch
replaced, launches again in the next cycle. Both launches come within three
``clk`` cycles of the fall of ``presetn``, and the register file samples a
bundle no earlier than the fifth ``pclk`` edge after ``presetn`` rises, 80 ns
later at 50 MHz.

The bundles are ``qualified`` crossings behind ``synchroniser`` request bits,
and the resets are ``reset`` crossings. No scan chain ends on a synchronizer's
first stage.

6.4 Bundles
-----------

The following table gives the fields of the configuration bundle, as the
register file drives it.

=======  ===================  ===========================
Bits     Field                Source
=======  ===================  ===========================
10:0     width                FRAME_SIZE.WIDTH
21:11    height               FRAME_SIZE.HEIGHT
32:22    initial x            INIT_POS.X
43:33    initial y            INIT_POS.Y
44       step 2               CTRL.STEP
45       enable               CTRL.ENABLE
46       acquire              acquire toggle
=======  ===================  ===========================

The following table gives the fields of the status bundle.

=======  ===================
Bits     Field
=======  ===================
10:0     position x
21:11    position y
33:22    last SAD
49:34    frames tracked
65:50    frames skipped
81:66    frames abandoned
97:82    results dropped
113:98   bundles refused
114      tracking (enabled)
115      refused flag
=======  ===================

7. Unit Interfaces
==================

All core units are reset by the synchronized core reset ``rst_n`` and clocked
by the free-running ``clk``. A unit with a clock gate takes ``clock_enable``
and ``scan_en`` and gates its own clock inside. A command pulse to a gated
unit is given in a cycle in which its ``clock_enable`` is already 1, and a
``busy`` output rises on the edge that takes the command and falls on the edge
after the command's last SRAM access. The sequencer samples ``busy`` from the
second cycle after a command.

7.1 trk_capture
---------------

The following table lists the ports of the region capture.

=====================  ====  ======  ===============================================================
Port                   Dir   Width   Function
=====================  ====  ======  ===============================================================
clk, rst_n             in    1       clock, reset
pix_data               in    32      pixel beat, from the port
pix_valid              in    1       beat valid
pix_frame_start        in    1       first beat of a frame
pix_line_start         in    1       first beat of a line
frame_start            out   1       the first input stage holds a valid frame-start beat
capture_go             in    1       in the cycle after ``frame_start``: capture this frame
origin_x, origin_y     in    11      region origin, taken with ``capture_go``
region_last            out   1       the region's last beat is taken, in the cycle of the second stage
region_done            out   1       pulse: the last region word has been written, 3 cycles later
read_enable            in    1       read both banks
read_address0, 1       in    8       bank 0 and bank 1 addresses
read_data0, 1          out   32      registered ``DOUT`` of each bank, two cycles after the read
=====================  ====  ======  ===============================================================

A frame start without ``capture_go`` in the next cycle ends any capture in
progress.

7.2 trk_pe_array
----------------

The following table lists the ports of the array, parameter ``COLUMNS``.

=====================  ====  ======  ===============================================================
Port                   Dir   Width   Function
=====================  ====  ======  ===============================================================
clk, rst_n             in    1       clock, reset
clock_enable, scan_en  in    1       unit clock gate
start                  in    1       pulse: compute the codes of the captured region
busy                   out   1       codes phase running
read_enable            out   1       bank read, registered
read_address0, 1       out   8       bank addresses, registered
read_data0, 1          in    32      bank data, two cycles after the read
group_valid            out   1       a group of four codes
group_row              out   6       code-area row
group_column           out   4       group column
group_codes            out   32      raw codes, byte k for code-area column 4 group_column + k
=====================  ====  ======  ===============================================================

7.3 trk_code_bus and trk_uniform_map
------------------------------------

``trk_uniform_map`` maps ``code[7:0]`` to ``class_index[5:0]`` without a
clock. The code bus has the following ports.

=====================  ====  ======  ===============================================================
Port                   Dir   Width   Function
=====================  ====  ======  ===============================================================
clk, rst_n             in    1       clock, reset
clock_enable, scan_en  in    1       unit clock gate
in_valid, in_row,      in            group from the array, as its ``group_*`` outputs
in_column, in_codes
west_valid             out   1       group to processors 0 to 3
west_row, west_column  out   6, 4
west_classes           out   24      class of code k in bits 6k + 5 to 6k
east_*                 out           the same to processors 4 to 7
=====================  ====  ======  ===============================================================

The bus has a latency of two cycles from its inputs to its outputs, and the
processors add their input register.

7.4 trk_patch
-------------

The following table lists the ports of a patch processor. The eight
processors form the instance array ``u_patch[7:0]``, and each one takes its
number (0 to 7) on the constant input ``index``.

=====================  ====  ======  ===============================================================
Port                   Dir   Width   Function
=====================  ====  ======  ===============================================================
clk, rst_n             in    1       clock, reset
index                  in    3       processor number
clock_enable, scan_en  in    1       unit clock gate
bus_valid, bus_row,    in            group from the code bus
bus_column,
bus_classes
clear_all              in    1       pulse: clear the ten slots
adopt                  in    1       pulse: adopt ``winner`` and clear the other slots
winner                 in    4       winning candidate, with ``adopt``
hist_start             in    1       pulse: build the nine candidate histograms
step2                  in    1       step 2 when 1, held through the update
sad_start              in    1       pulse: compute the nine partial SADs
busy                   out   1       a command is running
sad_valid              out   1       one cycle for each candidate
sad_index              out   4       candidate of ``sad_partial``
sad_partial            out   9       partial SAD
=====================  ====  ======  ===============================================================

The last partial SAD leaves the processor 4 cycles after ``busy`` falls, so the
sequencer keeps the processors' clock running until the match logic has
chosen the winner.

7.5 trk_match
-------------

The following table lists the ports of the match logic.

=====================  ====  ======  ===============================================================
Port                   Dir   Width   Function
=====================  ====  ======  ===============================================================
clk, rst_n             in    1       clock, reset
frame_width, _height   in    11      applied frame size
initial_x, initial_y   in    11      applied initial position
position_init          in    1       pulse: position = clamped initial position
position_clamp         in    1       pulse: clamp the position to the frame size
position_x, _y         out   11      window position
sad_valid, sad_index   in    1, 4    from processor 0, all eight in step
sad_partials           in    72      partial SAD of processor p in bits 9p + 8 to 9p
winner_valid           out   1       pulse: the ninth candidate has been compared
winner                 out   4       winning candidate
publish                in    1       pulse: move, clamp and present the result
first                  in    1       with ``publish``: first frame, no move, SAD 0
step2                  in    1       step of the update
sad                    out   12      SAD of the last result
result_dropped         out   1       pulse: the result port was full at ``publish``
res_data, res_valid    out   34, 1   result port
res_ready              in    1       result port
=====================  ====  ======  ===============================================================

7.6 trk_sequencer
-----------------

The sequencer's ports connect the units above, the register file's bundles
and the clock gate enables. Its configuration inputs come straight from the
register file's held bundle register and are sampled only while a
synchronized request is open. The sequencer decides on a frame in the cycle in
which ``frame_start`` is 1: ``position_init`` and ``position_clamp`` are given
in that cycle, so that the position has moved by the next cycle, in which the
registered ``capture_go`` is given and the capture takes its origin
(position minus 4) from the match logic.

=====================  ====  ======  ===============================================================
Port                   Dir   Width   Function
=====================  ====  ======  ===============================================================
clk, rst_n             in    1       clock, reset
config_bundle          in    47      held bundle from pclk
config_request         in    1       request toggle from pclk, synchronized inside
config_acknowledge     out   1       acknowledge toggle
core_ready             out   1       ready level
status_bundle          out   116     held status
status_request         out   1       request toggle
status_acknowledge     in    1       acknowledge toggle from pclk, synchronized inside
frame_start            in    1       from the capture
capture_go             out   1       to the capture
region_last            in    1       from the capture
region_done            in    1       from the capture
array_start            out   1       to the array
array_busy             in    1
array_clock_enable     out   1
bus_clock_enable       out   1
patch_clock_enable     out   1       to all eight processors
patch_clear_all        out   1
patch_adopt            out   1
patch_winner           out   4
patch_hist_start       out   1
patch_sad_start        out   1
patch_step2            out   1
patch_busy             in    8
frame_width, _height   out   11      to the match logic
initial_x, initial_y   out   11
position_init          out   1
position_clamp         out   1
position_x, _y         in    11      from the match logic, for the status
winner_valid, winner   in    1, 4
publish, first         out   1
step2                  out   1
sad                    in    12
result_dropped         in    1
=====================  ====  ======  ===============================================================

7.7 trk_regfile
---------------

The register file has the APB ports of the block, with ``presetn`` already
synchronized, and the pclk side of both bundles: ``config_bundle`` (out, 47),
``config_request`` (out), ``config_acknowledge`` (in, raw), ``core_ready`` (in,
raw), ``status_bundle`` (in, 116, raw), ``status_request`` (in, raw) and
``status_acknowledge`` (out). The raw inputs are synchronized inside.

7.8 Wrappers
------------

The following table lists the wrappers.

==================  ==================================================================================
Wrapper             Ports
==================  ==================================================================================
trk_sram_1p         clk, enable, write, address[7:0], write_data[31:0], read_data[31:0]
trk_sram_2p         clk, a_enable, a_write, a_address, a_write_data, a_read_data, a_forwarded,
                    and the same for port b
trk_clock_gate      clk, enable, scan_en, gated_clk
trk_sync            clk, rst_n, d, q (parameter WIDTH, each bit two stages)
trk_reset_sync      clk, rst_n_in, test_mode, rst_n_out
==================  ==================================================================================

8. Floorplan
============

The data flow runs from north to south down a centre column, with the patch
processors in two macro columns at the west and east edges. Section 12 gives
the outline derived from the first synthesis.

.. code-block:: text

    north:   clk rst_n pix_*                         pclk presetn APB
    +--------------------------------------------------------------+
    | P0 SRAM, R0          | capture logic     | register file      |
    |  channel: P0, P1     | bank 0, R0        | P4 SRAM, R0        |
    | P1 SRAM, MX          | bank 1, MX        |  channel: P4, P5   |
    |                      | bit-serial array  | P5 SRAM, MX        |
    W bus band -> stage 1  | code bus root     | stage 2 -> bus band E
    | P2 SRAM, R0          | bit-serial array  | P6 SRAM, R0        |
    |  channel: P2, P3     |                   |  channel: P6, P7   |
    | P3 SRAM, MX          | match logic       | P7 SRAM, MX        |
    |                      | result register   |                    |
    +--------------------------------------------------------------+
    south:   res_*  test_mode scan_en scan_in scan_out

The array straddles the middle of the centre column at about 65% density, with
the code bus root at its centre and the two through-bus stages at its west and
east sides under the Metal5 band. Each processor's logic is a strip along its
SRAM's pin edge. Two SRAMs face each channel. The through-bus pins lie in a band
at mid-height of the west and east edges, bit i at the same height on both, and
the band crosses each macro column between the second and third SRAM on Metal5.

After global placement, every register on an SRAM pin is set just outside the
macro's halo at its pin, or at the mean of its pins where it serves several,
together with any buffer between them. An address multiplexer that serves
only SRAM pins is set there too. Each SRAM output thus drives one register
over at most about 100 um, and each input is driven from that distance. The
limits that this keeps are 80% of the kit's SRAM pin limits at the slow
corner: 51.2 fF of load on an output and 0.476 ns of slew on an input.
Constant pins within a 25 um tile share one tie cell, up to the fanout limit
of 8. Soft blockages keep global placement out of the through-bus stage
strips, whose flops leave a flop's width free after each.

The centre column's density is read in tiles of 100 um, counted from the west
column's macro edge and the core's bottom edge. A tile's density is the area
of its standard cells, each clipped to the tile, over the tile's area less the
macros and their halos. Logic cells, tie cells, antenna diodes and spare cells
count, since each holds sites that no other cell can use. Fill cells, decap
cells, well taps, end caps and spacers do not. Tiles with less than half
their area free are not read. After placement no tile may exceed 70%, so that
repair, the clock tree and ECOs keep room.

9. Power Grid
=============

The grid uses Metal1 rails and TopMetal1 straps in the cell area, and Metal5
straps over the SRAMs, which cross each macro's Metal4 supply pins (``VDD!``
and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS). TopMetal2 belongs to the chip. The
block's supply pins are its TopMetal1 straps. Static IR drop is held to 3% on
each rail, fed at the points where the chip's TopMetal2 straps cross the
block's TopMetal1 straps.

10. Clock Tree
==============

The clk tree has its root at the north pin and a trunk down the centre column,
with branches west and east to the processor channels. Leaf clusters hold at
most 8 sinks, the kit's fanout limit. A register more than 150 um from the
buffer that drives its clock net takes its clock from a leaf buffer within 80
um, or from a new leaf buffer beside it where none has room, because the
transition on such a branch net broke the 150 ps limit at typ. The SRAM clock
pins are taken from a higher level of the tree, so that they are clocked about
0.8 ns (at slow) ahead of the registers that feed them. The registers at the
ports are clocked near the mean arrival.

11. Scan
========

Full scan uses nine chains, eight balanced chains on clk and one on pclk,
stitched by placement. The SRAMs are outside the chains. ``scan_in[8:0]`` and
``scan_out[8:0]`` stand in the RTL, the outputs tied low until the flow
stitches the chains.

12. Sizes and Margins
=====================

12.1 Array width
----------------

The RTL was synthesized at four widths with ``flow/synth.tcl``, mapped to the
slow library. Logic cells leave out buffers and tie cells, as the sign-off
counts them. Every flip-flop of the kit has a reset pin, so a register without
a reset takes a tie cell, which is counted apart. The following table gives
the totals.

=======  ===========  ===========  ==========  ======  =============
COLUMNS  Logic cells  Array cells  Flip-flops  Ties    Cell area um2
=======  ===========  ===========  ==========  ======  =============
8        29,475       6,716        7,477       8,367   626,792
12       32,275       9,534        8,631       9,519   707,389
16       35,086       12,344       9,787       10,672  788,322
24       40,776       17,991       12,095      12,976  950,386
=======  ===========  ===========  ==========  ======  =============

Width 12 comes nearest 32,000 logic cells, and ``COLUMNS`` is 12. The
following table gives the units at that width.

=================  ===========  ==========  =============  ==============
Unit               Logic cells  Flip-flops  Cell area um2  Macro area um2
=================  ===========  ==========  =============  ==============
Region capture     976          281         23,042         98,977
Bit-serial array   9,534        3,913       273,709        0
Code bus           622          105         10,140         0
Patch processor    2,204 each   421 each    40,626 each    96,267 each
Match              1,324        159         18,824         0
Sequencer          1,242        254         21,248         0
Register file      787          249         18,759         0
Through bus        354          354         19,911         0
=================  ===========  ==========  =============  ==============

12.2 Update time
----------------

The codes phase at width 12 takes 3 tile columns of 12 codes and 5 tile rows.
The following table gives the update time that the testbench measures from the
region's last pixel to ``res_valid``, the largest of its workload run.

=======  ===============  =============
COLUMNS  Update, cycles   Margin to 2,500
=======  ===============  =============
8        1,918            582
12       1,883            617
24       1,937            563
=======  ===============  =============

12.3 Outline
------------

The core holds the synthesized cells (710,346 um2 by Liberty, before scan) and
the macros (869,110 um2) at 52% utilization, so its area is 3,037,219 um2.
At 3:2 that gives a core of 2136.96 x 1421.28 um on the row and site grid,
inside a die of 2146.56 x 1428.84 um (3.067 mm2). Scan replacement raises the
starting utilization to 56.1%. These figures are from the netlist of the RTL
freeze (run S2), and the die is frozen at that size.

Each macro column is one SRAM wide, 702.83 um, flush with its core edge, which
leaves a centre column of 729.9 um between them. The SRAMs carry halos of
40 um on their long edges and 20 um on their sides. Two facing SRAMs leave a
channel of 276.4 um for the processors' logic. The through-bus band is
148.7 um high for 177 bits, one bit on every second Metal5 track, inside a gap
of 160.7 um between the second and third SRAM of each column.

13. Kit Update
==============

13.1 Update
-----------

The late kit update is made at build time from the installed kit by
``scripts/kit_update.py`` (``make kit``) and held by
``scripts/check_kit_update.py`` to exactly the changes below. The frozen
database is built and signed off without it. Only the ECO database uses it.

The banned cells are found in the kit's Liberty by function. A buffer or an
inverter is a cell with one input and one output whose function is the input
or its complement. Drive 1 is the kit's ``_1`` suffix. A delay cell is a
buffer of the ``dlygate`` family, whose delay is 2.3 to 7.3 times that of
``sg13g2_buf_1`` at every corner, against at most 1.31 times for any other
buffer. The following table lists the cells that the rule finds, the same at
every corner.

==========================  ========  =======================
Cell                        Kind      Replaced by
==========================  ========  =======================
``sg13g2_dlygate4sd1_1``    delay     ``sg13g2_buf_2``
``sg13g2_dlygate4sd2_1``    delay     ``sg13g2_buf_2``
``sg13g2_dlygate4sd3_1``    delay     ``sg13g2_buf_2``
``sg13g2_buf_1``            buffer    ``sg13g2_buf_2``
``sg13g2_inv_1``            inverter  ``sg13g2_inv_2``
==========================  ========  =======================

The wire capacitance of Metal1 to TopMetal1 rises by 10%. In the placement
and routing RC this is each layer's capacitance per micron and the two
``set_wire_rc`` values. In the extraction rules it is every coupling and
fringe term of the tables of those six layers. Resistance, vias and TopMetal2
are unchanged.

13.2 ECO changes
----------------

The ECO starts from the frozen routed database and keeps its outline, pins,
ports, macro placement and logic. Each banned instance takes its replacement
master in place. Hold repair then restores the delay that a delay cell
gave, with allowed buffers.

Changes are counted against the frozen database's placed standard-cell
instances, fill cells aside; ties and antenna diodes count. An instance is
added or removed when its name is in one database only, resized when its
master differs, and moved when its location or orientation differs. A banned
cell, or a run of banned cells joined output to input, is replaced when in
the ECO database every load that it drove is reached from the same driver
through its own resized instances and new instances only, with the same
number of inverters on each path, one buffer for each buffer and at least one
buffer for each delay cell, and when those instances drive nothing else. Such
instances count as replacements, moved or not. Every other added, removed,
resized or moved instance is a change, and at most 4% of the frozen
database's counted instances may be changes. No instance that both
databases hold, replacements included, may move more than 20 um, and no
spare cell (section 14) may be added, removed, resized, moved or
reconnected. ``scripts/eco_changes.py`` counts the changes and fails above
the limit, on any banned cell left, on a move over 20 um, on any change to a
spare, and on any moved macro or changed pin.

14. Spare Cells
===============

Spare cells let a late functional fix be made on the metal layers alone. They
are grouped in clusters, each of which holds the gates that such a fix
usually needs: a counter made to saturate, an enable gated, or a bit
inverted or multiplexed. The following table lists one cluster. Every master
is one that the kit update allows, so that the kit-update ECO leaves the
spares as they are.

==============  ===================  =====  ===========================
Instance        Master               Area   Inputs
==============  ===================  =====  ===========================
``flop``        ``sg13g2_dfrbp_1``   52.6   ``D`` and ``RESET_B`` low,
                                            ``CLK`` as the nearest
                                            register
``mux``         ``sg13g2_mux2_1``    18.1   tied low
``xor``         ``sg13g2_xor2_1``    14.5   tied low
``andor``       ``sg13g2_a21o_1``    12.7   tied low
``nand``        ``sg13g2_nand2_1``   7.3    tied low
``nor``         ``sg13g2_nor2_1``    7.3    tied low
``inv``         ``sg13g2_inv_2``     7.3    tied low
``buf``         ``sg13g2_buf_2``     9.1    tied low
``tielo_0, 1``  ``sg13g2_tielo``     14.5   none, 8 loads each
==============  ===================  =====  ===========================

A cluster takes 143.4 um2. Its instances are named ``spare_K_ROLE``, with K
the cluster's number, and its tie nets ``spare_K_low_0`` and
``spare_K_low_1``. The cluster's own two tie cells hold every input low, so
that no spare input floats and a fix frees an input by cutting it from its
tie net alone. Outputs are left open. The spares are ``dont_touch``, on no
scan chain, and not in the scan flip-flop count.

The spare flip-flop's clock pin is on the clock net of the scan register
nearest the cluster's centre after global placement. The flip-flop is thus a
sink of the clock tree of the logic around it, in its clock domain and behind
its clock gate, so a fix that uses it needs no clock route and gets the
tree's skew, which a metal-only clock connection could not balance. Its
reset pin is held low by one of the cluster's tie cells, so its output is a
known 0 until a fix connects it, and a fix cuts the pin from that tie and
joins it to the reset net of the registers beside it. The pin was first on
that reset net itself, with the data pin tied low. A cluster that covers a
row far from logic then hung a branch of up to 300 um on a reset net, which
repair could not buffer past the ``dont_touch`` flip-flop, and the kit-update
ECO stopped on one such net (runs R22 and R23). A cluster held two
inverters until then. The reset pin took the place of the second one's input
on a tie cell, since a third tie cell put the spares at 1.99% of the cell
area after placement, against the limit of 2%.

The clusters are placed after global placement, on legal sites, and held
``FIRM`` from then on, so that legalization and every later step move the
logic around them. ``scripts/spare_sites.py`` chooses their centres by a
cover of the rows: every point of every row lies within 142 um (Manhattan)
of a cluster centre, so that a repeater that repair or a later change puts
where global placement put no logic is covered too. A cluster centre is the mean
of its cells' centres. Rows where the cells around a site hold more than 70%
of it, and density tiles (section 8) that the halos cut down, take a cluster
only where nothing else covers them, since a cluster there moves the most
logic and weighs most in the tile. ``scripts/check_spares.py`` holds every
logic cell of a database to a whole cluster within 150 um and the spares to
at most 2% of the standard-cell area (fill and decap aside).

A metal-only fix connects a spare's inputs and output by new wires and vias.
Each input that the fix uses is cut from its tie net, and each load that the
fix takes over is cut from its old driver. Base layers, the spares' places
and every other cell stay as they are.


15. Saturating Counters
=======================

From release 1.2 four event counts saturate at 0xFFFF
(``FRAMES_SKIPPED``, ``FRAMES_ABANDONED``, ``RESULTS_DROPPED`` and
``CONFIG_REFUSED``), and ``FRAMES_TRACKED`` keeps wrapping. The form below
was first built as a metal-only fix on spare cells of release 1.1
(ECO notes, section 5) and is now part of the RTL, so its registers are
scan flip-flops on the chains like every other register.

15.1 Saturation Condition
-------------------------

Each count gets a register (``frames_skipped_full`` and the like) that is
set when the count will read 0xFFFF after the current cycle, and that
holds off the increment's enable while it is set, and a second register
(``frames_skipped_high`` and the like) that holds the AND of bits 15 to 2
of the cycle before:

    count = enable & !full
    high <= q[15] & q[14] & ... & q[2]
    full <= high & q[1] & (q[0] | count)

Both registers reset with the count. The form is exact in every state
that the count can reach from a reset, by induction over the cycles:

1. ``full`` is set exactly while the count reads 0xFFFF. After a reset
   both are clear. While ``full`` is set the count holds, and so does
   ``full``, since its condition then reads 0xFFFF's bits.
2. A count moves by at most one a cycle and never wraps (by 1.), so a
   count that reads 0xFFFE or 0xFFFF read at least 0xFFFC a cycle before,
   and ``high`` is set. A count whose ``high`` is set read at least 0xFFFC
   a cycle before and so reads at least 0xFFFC now. Bits 15 to 1 are all
   set exactly when ``high`` and ``q[1]`` are.
3. ``q[0] | count`` matters only at 0xFFFE, where ``full`` is clear (by
   1.), so ``count`` equals ``enable`` there, and the raw enable would
   serve as well in every reachable state. The form reads ``count``
   because the netlist's does: with ``full`` set the two differ, and a
   check of the netlist against the RTL compares the registers' next
   states in every state (run M16's ``equiv`` found all four full
   registers without a partner while the RTL read the raw enable).

So ``full`` takes the same value as ``q[15:1] == all ones & (q[0] | count)``,
the condition of the count reading 0xFFFF after this cycle. The
sequencer's unit bench checks 1. and 2. in every cycle out of reset for
all four counts (``full`` against ``q == 0xFFFF``, and ``high & q[1]``
against bits 15 to 1), and a mutant whose ``high`` reads bits 15 to 3 is
killed by that check. The 14-bit AND has a whole cycle into ``high``,
the rest of the detector a whole cycle into ``full``, and neither is in
the increment's path: the enable gains one gate and one pin.
