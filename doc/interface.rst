.. ------------------------------------------------------------------
.. interface.rst    Ports, registers and their behaviour
.. ------------------------------------------------------------------

==================================
LBP Target Tracker: Interface
==================================

1. Ports
========

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. Port
budgets count from the mean clock arrival at the registers. The following
table lists the ports by interface.

=====================================================  ====  =====  ======  ===============
Ports                                                  Dir   Edge   Clock   Budget
=====================================================  ====  =====  ======  ===============
``clk``, ``rst_n``                                     in    north          asynchronous reset
``pix_data[31:0]``, ``pix_valid``,                     in    north  clk     2.6 ns in
``pix_frame_start``, ``pix_line_start``
``pclk``, ``presetn``                                  in    north          asynchronous reset
``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,    in    north  pclk    8 ns in
``pwdata[31:0]``
``prdata[31:0]``, ``pready``, ``pslverr``              out   north  pclk    8 ns out
``res_data[33:0]``, ``res_valid``                      out   south  clk     3.0 ns out
``res_ready``                                          in    south  clk     3.0 ns in
``thru_in_data[127:0]``, ``thru_in_strb[15:0]``,       in    west   clk     3.3 ns in
``thru_in_addr[31:0]``, ``thru_in_valid``
``thru_out_data[127:0]``, ``thru_out_strb[15:0]``,     out   east   clk     3.3 ns out
``thru_out_addr[31:0]``, ``thru_out_valid``
``test_mode``, ``scan_en``, ``scan_in[8:0]``           in    south  both    50% of the period
``scan_out[8:0]``                                      out   south  both    50% of the period
=====================================================  ====  =====  ======  ===============

2. Pixel Stream
===============

A beat is taken on every rising edge of ``clk`` at which ``pix_valid`` is 1.
``pix_data[7:0]`` is the leftmost pixel of the beat and ``pix_data[31:24]``
the rightmost. ``pix_frame_start`` marks the first beat of a frame and
``pix_line_start`` the first beat of every other line; a frame-start beat
starts a line whether or not ``pix_line_start`` is also 1. A line of width W
carries ceil(W / 4) beats. Beats may come on consecutive cycles or with gaps,
and lines and frames may follow each other with any blanking.

While the core is in reset no beat is taken. Beats in the first two ``clk``
cycles after ``rst_n`` rises are not taken, because the synchronized reset is
released two edges later. A frame that started before the reset ended is not
tracked, since its frame-start beat was not seen. The first beat after the
release of the synchronized reset is taken normally.

The stream has no back-pressure, so no beat is ever refused. Whether a frame
is tracked, skipped, abandoned or ignored is decided at its first beat, as
given in section 2.7 of the specification.

3. Result Port
==============

``res_data`` is ``{sad[11:0], y[10:0], x[10:0]}``, where (x, y) is the
window's new top-left pixel in frame coordinates and ``sad`` the winner's SAD.
A result is transferred on a rising edge at which ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` rises at the end of an update and
stays 1, with ``res_data`` unchanged, until the transfer. While ``res_valid``
is 0, ``res_data`` holds the last result, or 0 after a core reset.
``res_valid`` does not wait for ``res_ready``.

A result that completes while the previous one still waits is dropped, and
``RESULTS_DROPPED`` counts it. The waiting result stays on the port unchanged.
A core reset clears ``res_valid`` and the waiting result.

4. Through Bus
==============

Every bit of ``thru_out_*`` equals the same bit of ``thru_in_*`` two ``clk``
edges earlier, at every edge from the second after power-up on. The bus has no
reset and no handshake, so neither ``rst_n`` nor ``presetn`` affects it. Bit i
of each field leaves the east edge at the height at which it enters the west
edge.

5. APB Register File
====================

The register file is an APB slave on ``pclk``. A transfer has a setup cycle
(``psel`` 1, ``penable`` 0) and an access cycle (``psel`` 1, ``penable`` 1).
Apart from the reset window below, ``pready`` is 1 in every cycle, so every
access ends in its first access cycle. A write takes effect in the access
cycle that completes it. ``prdata`` is valid in the access cycle of a read
and 0 otherwise. A read returns the register as it stood before the ``pclk``
edge that begins its last access cycle. ``pslverr`` is 1 in the access cycle
of a transfer to an address that is not in the map, and of a write to a
read-only register. Such a write changes nothing. Bits [1:0] of ``paddr``
are ignored, and unused bits of a register read 0.

While the register file is in reset, and up to the first ``pclk`` edge after
the release of its synchronized reset, ``pready`` is 0 and no transfer
completes. A transfer whose setup cycle falls in that window meets wait
states, and every access cycle after that edge completes normally. ``pready``
is driven by a register, so that in test mode no path leads from ``presetn``
to ``pready`` without one.

The following table gives the register map.

======  ================  ======  =======  ===================================================
Offset  Register          Access  Reset    Fields
======  ================  ======  =======  ===================================================
0x000   ID                RO      see      [31:0] 0x4C425054
0x004   CTRL              RW      0        [0] ENABLE, [1] ACQUIRE, [2] STEP
0x008   INIT_POS          RW      0        [10:0] X, [26:16] Y
0x00C   FRAME_SIZE        RW      0        [10:0] WIDTH, [26:16] HEIGHT
0x010   STATUS            RO      0        [0] CORE_READY, [1] CONFIG_PENDING, [2] TRACKING,
                                           [3] REFUSED
0x014   POSITION          RO      0        [10:0] X, [26:16] Y
0x018   SAD               RO      0        [11:0] SAD
0x01C   FRAMES_TRACKED    RO      0        [15:0] count
0x020   FRAMES_SKIPPED    RO      0        [15:0] count
0x024   FRAMES_ABANDONED  RO      0        [15:0] count
0x028   RESULTS_DROPPED   RO      0        [15:0] count
0x02C   CONFIG_REFUSED    RO      0        [15:0] count
======  ================  ======  =======  ===================================================

The fields are defined below.

- CTRL.ENABLE turns tracking on. Turning it on starts an acquisition.
- CTRL.ACQUIRE reads 0. Writing 1 inverts the acquire toggle, which travels
  in the configuration bundle, so every write of 1 causes exactly one
  acquisition once the bundle is applied with ENABLE 1.
- CTRL.STEP selects the candidate step: 0 for one pixel, 1 for two.
- INIT_POS is the window position taken at acquisition, clamped.
- FRAME_SIZE gives the stream's width and height in pixels. A bundle with
  ENABLE 1 and WIDTH or HEIGHT below 40 is refused.
- STATUS.CORE_READY is the synchronized ready level of the core.
- STATUS.CONFIG_PENDING is 1 while a configuration transfer is open or
  changed registers wait for one.
- STATUS.TRACKING is the core's applied enable, and STATUS.REFUSED is 1 when
  the last bundle that the core decided on was refused.
- POSITION, SAD and the counters are the core's status, as last transferred.
  The counters are 16 bits wide and behave as given in section 5.1. A change
  of the core's status reaches these registers after at most two status
  transfers, one to finish a transfer already open and one for the change,
  about 8 ``pclk`` and 5 ``clk`` cycles. After ``presetn`` alone, they and
  STATUS.TRACKING and STATUS.REFUSED can read their reset values until the
  core's status next changes.

5.1 Counters
------------

Each counter register counts one kind of event of section 2.7 of the
specification. In release 1.1 every counter wraps from 0xFFFF to 0. From
release 1.2 on, FRAMES_TRACKED still wraps, because software takes
differences of it, and the other four counters stop at 0xFFFF and hold there
until a core reset. The ID register reads the same value in both releases.
The following table gives each counter's behaviour in both releases.

================  ==================================  ============  ============  ==========  =============
Register          Event                               At 0xFFFF in  At 0xFFFF in  After a     First event
                                                      release 1.1   release 1.2   core reset  after a reset
================  ==================================  ============  ============  ==========  =============
FRAMES_TRACKED    Update completed                    Wraps to 0    Wraps to 0    Reads 0     Reads 1
FRAMES_SKIPPED    Frame start during an update        Wraps to 0    Holds 0xFFFF  Reads 0     Reads 1
FRAMES_ABANDONED  Capture abandoned by a frame start  Wraps to 0    Holds 0xFFFF  Reads 0     Reads 1
RESULTS_DROPPED   Result dropped while another waits  Wraps to 0    Holds 0xFFFF  Reads 0     Reads 1
CONFIG_REFUSED    Bundle refused                      Wraps to 0    Holds 0xFFFF  Reads 0     Reads 1
================  ==================================  ============  ============  ==========  =============

6. Configuration Timing
=======================

A written configuration reaches the core through the bundle transfer of
section 6.3 of the specification. The core applies it at the first frame start
that finds no update or clear running. Until then the core keeps its previous
configuration. Writes made while a transfer is open are sent together in the
next one, so the core never sees a mixture of two transfers' registers.

7. Requests That Meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==================================================  ===============================================================
Case                                                Outcome
==================================================  ===============================================================
Read and write of one patch SRAM word on one edge   The read data is not used; the value comes from the bypass,
                                                    and the wrapper's assertion checks that the read is forwarded.
Back-to-back increments of one word (distance 1,    Every increment counts; the three writes in flight are
2 or 3)                                             forwarded, so the histograms equal the model's.
Bundle arriving during an update                    It waits; it is applied or refused at the first frame start
                                                    after the update and any clear have ended.
Frame start during an update                        The frame is skipped and counted; the update goes on with the
                                                    configuration latched at its start.
Frame start while a region is being captured        The region is abandoned and counted; the new frame is tracked.
Result completing while the previous one waits      The new result is dropped and counted; the waiting one stays.
Write to a bundle register during an open transfer  It goes out in the next transfer.
Two acquire writes before the bundle is applied     When both go out in one transfer, the toggle returns to its old
                                                    value and no acquisition follows unless ENABLE rises. When the
                                                    first had already been sent, each transfer is applied at its
                                                    own frame start and each one acquires.
``rst_n`` alone                                     The core returns to reset, clears its slots, then its ready
                                                    level rises and the register file resends its registers; the
                                                    core applies them at the next idle frame start. The register
                                                    file and the through bus keep running.
``presetn`` alone                                   The registers return to reset values (ENABLE 0) and are
                                                    resent; the core applies the disabled bundle at its next idle
                                                    frame start and stops tracking. Registers written before the
                                                    resend leaves go out in the transfer after it, so a write of
                                                    ENABLE 1 then starts an acquisition. The core and the through
                                                    bus keep running. The reset request bit can differ from the
                                                    core's acknowledge, so before the resent bundle arrives the
                                                    core may decide the bundle held from the last transfer once
                                                    more: it is then applied again, or refused and counted again.
ACQUIRE written shortly before ``rst_n``            The reset itself ends tracking, and the resent registers
                                                    start an acquisition. When the bundle carrying the ACQUIRE
                                                    write had not been applied before the reset, the core may
                                                    first apply the bundle held from the earlier transfer and
                                                    then the resent one, so one or two acquisitions follow.
Bundle in flight when ``presetn`` is asserted       The core may apply the bundle already under way and track
                                                    one more frame before the disabled bundle arrives.
Access in the first ``pclk`` cycle after            Meets wait states until ``pready`` rises, then completes
``presetn`` is released                             normally. A write takes effect once, at its completion.
Beat in the first ``clk`` cycle after the           Taken and decided on as any other beat. The core is disabled
synchronized ``rst_n`` is released                  until the registers have been resent, so a frame starting
                                                    there is ignored, and the next frame after the resend is
                                                    tracked.
==================================================  ===============================================================
