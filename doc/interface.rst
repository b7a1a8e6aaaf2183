Selenga-VBER interface
======================

This document specifies what is seen at the ports and registers of ``vber``, fully enough to
verify the block from. The function behind them is specified in :doc:`plan`.

Ports
-----

=================  =====  ========  ==========  ===================================================
Port               Dir    Width     Clock       Function
=================  =====  ========  ==========  ===================================================
core_clk           in     1                     core clock, 1.35 GHz
fab_clk            in     1                     fabric clock, 400 MHz, asynchronous to core_clk
core_rst_n         in     1         async       core reset, active low
fab_rst_n          in     1         async       fabric reset, active low (the AHB's HRESETn)
smp_valid          in     1         core_clk    sample beat valid
smp_data           in     64        core_clk    eight samples, sample 0 in bits 7:0
smp_ready          out    1         core_clk    sample beat ready
res_valid          out    1         core_clk    tally beat valid
res_data           out    64        core_clk    tally beat (see the tally format in :doc:`plan`)
res_ready          in     1         core_clk    tally beat ready
ahb_hsel           in     1         fab_clk     AHB-Lite slave select
ahb_haddr          in     16        fab_clk     byte address
ahb_htrans         in     2         fab_clk     transfer type
ahb_hwrite         in     1         fab_clk     write
ahb_hsize          in     3         fab_clk     transfer size, only 2 (32 bits) is accepted
ahb_hburst         in     3         fab_clk     burst type, not used
ahb_hprot          in     4         fab_clk     protection, not used
ahb_hwdata         in     32        fab_clk     write data
ahb_hready         in     1         fab_clk     bus ready
ahb_hreadyout      out    1         fab_clk     slave ready
ahb_hresp          out    1         fab_clk     response, 1 is ERROR
ahb_hrdata         out    32        fab_clk     read data
irq                out    1         fab_clk     interrupt, active high, level
scan_en            in     1                     scan shift enable, 0 in functional use
scan_in            in     16                    scan chain inputs
scan_out           out    16                    scan chain outputs
=================  =====  ========  ==========  ===================================================

Both streams follow the usual valid/ready rules. A beat transfers in a cycle in which valid and
ready are both high. Valid never waits for ready, valid and data do not change while a beat is
refused, and ready may wait for valid. smp_ready, res_valid and res_data come straight from flops.

Sample stream
~~~~~~~~~~~~~

smp_ready is high only during a capture, from the cycle after the core accepts the capture command
until the last of its ``2 x SECTOR_WORDS`` beats has been taken. Beats offered at other times
are not taken. An abort or a fabric reset ends a capture after the beat of the current cycle. The
sector then holds only the beats taken, and the rest of the sector, with the other half of the last
word after an odd number of beats, is not specified.

Result stream
~~~~~~~~~~~~~

Every codeword of every active lane gives one beat, in pass order and, within one codeword end, in
ascending lane order. After a beat transfers, res_valid is low for at least one cycle. When the
receiver refuses a beat, the whole replay is held one cycle later, so the campaign's histograms,
its beat stream and its status counters are the same whatever the receiver does. A receiver may
wait for res_valid before raising res_ready. A campaign does not end while a beat is waiting.

Reset
~~~~~

smp_ready and res_valid fall within 0.5 ns of core_rst_n falling, and stay low while it is low and
for up to five core_clk cycles after it rises, also after a pulse of 100 ps and with core_clk
stopped, and the core side is idle. A beat transfers after core_rst_n has fallen only on a core_clk
edge within those 0.5 ns, and the logic behind the port takes it as usual. STATUS[1] is set from at
most three fab_clk cycles after core_rst_n falls, also while core_clk is stopped, until three to
eight fab_clk cycles after it rises, and core register reads and commands get ERROR while it is set.
An access to a core register in the first fab_clk cycle after core_rst_n rises therefore gets ERROR,
and software waits for STATUS[1] to clear. A core reset clears every core register to 0, but
CORE_STATUS[0], which reads 1. A core reset while idle keeps the captured sector and the histograms.

irq falls within 1.25 ns of fab_rst_n falling, and so before the second fab_clk edge, and stays low
while fab_rst_n is low and for up to five fab_clk cycles after it rises. From the second fab_clk
edge after fab_rst_n falls, for as long, the registers hold their defaults and ahb_hreadyout is high
with ahb_hresp low, except as the next paragraph says.

The AHB slave's address-phase registers have no reset, because the bus drives IDLE transfers while
HRESETn is low. A transfer whose address phase is sampled while the slave's internal reset is
still active is kept, ahb_hreadyout is held low until the internal reset has ended, and the
transfer is then completed normally. No transfer is lost or completes OKAY without taking effect.

AHB-Lite slave
--------------

Only 32-bit transfers (HSIZE 2) on word-aligned addresses are accepted. Each NONSEQ or SEQ
transfer of a burst is taken as a single transfer, and BUSY as IDLE. Any other size or an unaligned
address gets an ERROR response. ahb_hburst and ahb_hprot are ignored. An ERROR response takes two
cycles, the first with ahb_hreadyout low, as AHB-Lite requires. A transfer on a fabric register
completes with no wait state, except a COMMAND write, which takes one because its checks depend on
the write data, and up to 15 while the settings check runs (see Settings check). A read of a core
register inserts four to five wait states, and a histogram read five to six, while the value
crosses. A fabric register access or COMMAND write sampled in the first cycles after a fabric reset
waits until the internal reset has ended, and a core register or histogram read also until the
crossing has settled, which takes at most 21 wait states. The internal reset ends four cycles
after fab_rst_n rises, the reset flag seen by the core falls nine cycles later and requests start
three cycles after that, so a core register read sampled in the first cycle after the rise ends
after 18 to 19 wait states and a histogram read after 19 to 20.

The slave expects ahb_hready high while HRESETn is low, as the interconnect's default slave gives.
Its data-phase flag, like its address-phase registers, has no reset and takes its value from the
bus in the first cycle of reset.

Registers
---------

The fabric registers are in the fab_clk domain. Reset values apply after a fabric reset.

=======  ================  ======  ===========  ===========================================
Offset   Name              Access  Reset        Fields
=======  ================  ======  ===========  ===========================================
0x000    ID                RO      0x564202LL   [31:16] 0x5642, [15:8] version 2, [7:0] NUM_LANES
0x004    COMMAND           WO                   [0] capture, [1] campaign, [2] abort, reads 0
0x008    STATUS            RO      0            [0] busy, [1] core in reset, [3:2] command
                                                outstanding (0 none, 1 capture,
                                                2 campaign), [4] settings refused
0x00C    IRQ_STATUS        W1C     0            [0] campaign done, [1] capture done
0x010    IRQ_ENABLE        RW      0            [1:0] enables of IRQ_STATUS
0x014    SECTOR_WORDS      RW      2560         [11:0] words of 16 samples
0x018    CODEWORD          RW      256          [12:0] CW_SYMBOLS
0x01C    POLICY            RW      0x00040010   [15:0] TARGET_FAILS, [23:16] MAX_PASSES
0x020    STEPS             RW      0x08001F40   [3:0] START_STEP, [7:4] STEP_STRIDE,
                                                [11:8] LAST_STEP, [15:12] FAIL_BIN,
                                                [19:16] BIN_SHIFT, [29:24] WEAK_THRESHOLD
0x024    FIT               RW      0x00000040   [15:0] MIN_CODEWORDS, [19:16] TARGET_STEP
0x028    DETECTOR          RW      24           [5:0] GAIN
0x02C    NOISE_SEED        RW      0x12345678   [31:0]
0x030    PRBS_SEED         RW      0x7FFFFFFF   [30:0]
0x040    NOISE_AMP[i]      RW      16 x i       [7:0] amplitude of step i, at 0x040 + 4i, i = 0 to 15
=======  ================  ======  ===========  ===========================================

Unused bits read 0 and are ignored on writes. The STEPS reset value gives START_STEP 0,
STEP_STRIDE 4, LAST_STEP 15, FAIL_BIN 1, BIN_SHIFT 0 and WEAK_THRESHOLD 8.

The core registers are read across the crossing. They are read-only.

=======  ==================  =========================================================
Offset   Name                Fields
=======  ==================  =========================================================
0x080    CORE_STATUS         [0] idle, [1] last command aborted, [2] fit valid,
                             [15:8] lanes done, one bit a lane
0x084    PASS_CYCLES         enabled cycles between the first samples of the last two
                             passes, 0 until the campaign's second pass has started
0x088    TURNAROUND_CYCLES   turnaround of the last pass end, 0 until the campaign's
                             second pass has started
0x08C    PASS_COUNT          passes started in the last or current campaign
0x090    STALL_CYCLES        cycles with stall_q high since the last campaign start
0x094    BEAT_COUNT          result beats sent since the last campaign start
0x098    FIT_SLOPE           [15:0] b in lf16
0x09C    FIT_INTERCEPT       [15:0] a in lf16
0x0A0    FIT_PREDICTION      [15:0] log2 failure probability at TARGET_STEP, lf16
0x0A4    FIT_STEPS           [4:0] usable steps n
0x0C0    LANE_STATE[l]       at 0x0C0 + 4l: [3:0] step, [4] done, [15:8] passes at the
                             step, [31:16] failing codewords at the step
=======  ==================  =========================================================

The histogram window starts at 0x1000. Entry (step, bin) of lane l is at
``0x1000 + 0x400 x l + 4 x (16 x step + bin)``, for l below NUM_LANES.

Error responses
~~~~~~~~~~~~~~~

An access gets ERROR, and has no effect, in these cases:

- a size other than 32 bits, or an unaligned address;
- an address that is not listed above, or a histogram lane at or above NUM_LANES;
- a write to a read-only register or the histogram window;
- a write to a configuration register (0x014 to 0x07C) while busy;
- a COMMAND write with capture or campaign while busy, with both set, or with any bit while the
  core is in reset;
- a COMMAND write with capture or campaign whose settings are not supported (see Settings check);
- a read of a core register or the histogram window while the core is in reset;
- a read of the histogram window while busy;
- a read of the histogram window after a fabric reset, until the core has been seen idle, that
  is while it still ends the work that the reset aborted (busy clear, CORE_STATUS[0] clear).

A COMMAND write with only abort while not busy has no effect and is OKAY. Reads of fabric
registers are always OKAY, also while busy or while the core is in reset.

Commands and busy
~~~~~~~~~~~~~~~~~

A COMMAND write with capture or campaign sets busy in the same cycle that the write completes, so a
STATUS read in the next cycle shows it. The core takes one command at a time. After a fabric reset
alone, a new command is accepted and waits, with busy set, until the aborted one has ended. A
core_rst_n pulse shorter than about three fab_clk cycles may end before STATUS[1] is set. A command
accepted before the fabric side sees the core reset is ended by it: busy clears, no interrupt is
raised and the core does no work for it. Busy stays set until the core has ended the work, and is
cleared by the core's acknowledge of that command or, for a command that a core reset ended, up to
four fab_clk cycles after STATUS[1] is set, so a STATUS read may show both. While core_clk is
stopped in a core reset, busy stays set until core_clk runs again. A later command is never affected
by the reset: it sets busy until its own work has ended and raises its interrupt then. On the end of
a campaign IRQ_STATUS[0] is set, and on the end of a capture IRQ_STATUS[1]. An aborted command sets
its bit too, and CORE_STATUS[1] tells the two apart. irq is high while ``IRQ_STATUS & IRQ_ENABLE``
is not zero. It comes from a flop, so it follows a change of either register one fab_clk cycle
later.

An abort ends a capture after the current beat. It ends a campaign once the result beat that is
waiting, if any, has been taken. Tallies not yet sent are dropped and the histograms keep what has
been counted. An abort taken before the fit has started keeps the extrapolator from running, so the
fit registers and CORE_STATUS[2] keep the last fit. A fit that has started runs to its end and
writes its result, and CORE_STATUS[1] reads aborted all the same.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================================  ========================================================
Case                                               Outcome
=================================================  ========================================================
Lane histogram update and an AHB histogram read    Cannot meet: reads while busy get ERROR.
Histogram clear and an AHB histogram read          Cannot meet: clears run only while busy.
Lane update, clear and extrapolator read           Cannot meet: control runs them in sequence.
Configuration write while busy                     ERROR, the register keeps its value, the campaign
                                                   runs on its shadow copy.
Configuration write while not busy                 Takes effect for the next command.
COMMAND write while the settings check runs        Waits for the check's result, which covers the
                                                   settings as they stand when the data phase ends.
Fabric reset while a COMMAND write waits           The transfer completes OKAY two fab_clk edges
                                                   after fab_rst_n falls, when the internal reset
                                                   asserts, and the command has no effect. If the
                                                   check ended within those two cycles, the command
                                                   is accepted and the reset ends it as it ends a
                                                   running command (CORE_STATUS[1] set, no
                                                   interrupt, for a campaign BEAT_COUNT 0).
Command while busy                                 ERROR, except abort alone.
Command while the core is in reset                 ERROR.
Abort and the natural end of the work together     The order is free. The work ends once, busy clears
                                                   once, and CORE_STATUS[1] tells which happened.
Fabric reset during a capture or campaign          The core aborts at a beat boundary. The registers are at
                                                   their defaults. No interrupt is raised for it.
Core reset during a capture or campaign            The work ends at once. Busy clears, STATUS[1] is set
                                                   until the core is out of reset, no interrupt.
                                                   A command accepted just before STATUS[1] is set
                                                   is ended the same way and does no work.
Histogram read after a fabric reset while the      ERROR, after one wait state when sampled from
aborted work ends                                  the 15th fab_clk edge after fab_rst_n rises, and
                                                   after up to 15 when sampled earlier. Once the
                                                   core has been seen idle, reads return data.
Abort after a fabric reset while the aborted       Taken with the command that waits behind that
work ends and a new command waits                  work, which then ends at once as aborted.
Access in the first cycle after a reset ends       Completes normally, after wait states if it was sampled
                                                   during the slave's internal reset.
Result beat refused                                Replay is held from the next cycle, the beat stays.
=================================================  ========================================================

Settings check
~~~~~~~~~~~~~~

A capture needs SECTOR_WORDS to be a multiple of 5 between 5 and 2,560. A campaign needs that and
CW_SYMBOLS at least 16 and a divisor of N/10, where N = 16 x SECTOR_WORDS is the number of samples.
A COMMAND write with capture whose SECTOR_WORDS is not supported, or with campaign whose
SECTOR_WORDS or CW_SYMBOLS is not, gets ERROR and has no effect: busy, IRQ_STATUS and the core
stay as they were. A COMMAND write with only abort, or with no bit set, is not refused for its
settings. Abort takes effect only when it is written alone; written with capture or campaign it is
ignored.

Every write to SECTOR_WORDS or CODEWORD that completes OKAY starts the check again, and the last
such write is the one that counts. The check takes 15 cycles, from the cycle after that write's
data phase. Every COMMAND write, abort alone included, waits with ahb_hreadyout low until the check
has ended, so its result always covers the settings as they stand at the end of the command's
data phase, a configuration write in the transfer just before included. Let k be the number of
cycles between the end of the configuration write's data phase and the start of the COMMAND
write's (0 for back-to-back transfers). An accepted COMMAND write then has max(15 - k, 1) wait
states, against one in release 1.0. A refused one has the same number of cycles with
ahb_hreadyout and ahb_hresp low, then the two ERROR cycles, the first with ahb_hreadyout low and
ahb_hresp high, so that for k = 0 ahb_hreadyout is low for 16 cycles. The reset values (2,560 and
256) are supported, and the check's result after a fabric reset says so.

STATUS[4] tells a command refused for its settings from one refused for any other reason. Each
COMMAND write with capture or campaign sets it when its settings alone refuse it, and clears it
when it is accepted or refused for another reason (busy, both bits set, core in reset), which
takes precedence. A COMMAND write with only abort or with no bit set leaves it as it is, and a
fabric reset clears it. A core reset does not change it.

Release 1.0 (ID version 1) did not check these settings. With other values its tallies,
histograms and fit are not specified, but it never hangs, every command ends, and the registers
keep working. It has no STATUS[4], and a COMMAND write there always takes one wait state.

Release 1.3
-----------

Release 1.3 raises an interrupt for a COMMAND write that the settings check refuses. The ports,
their timing and every other register are as specified above. The registers that change are these:

=======  ================  ======  ===========  ===========================================
Offset   Name              Access  Reset        Fields
=======  ================  ======  ===========  ===========================================
0x000    ID                RO      0x564203LL   [31:16] 0x5642, [15:8] version 3, [7:0] NUM_LANES
0x00C    IRQ_STATUS        W1C     0            [0] campaign done, [1] capture done,
                                                [2] command refused for its settings
0x010    IRQ_ENABLE        RW      0            [2:0] enables of IRQ_STATUS
=======  ================  ======  ===========  ===========================================

IRQ_STATUS[2] is set by every COMMAND write that gets ERROR because its settings are not supported,
which are the writes that set STATUS[4]. A write refused for any other reason (busy, capture and
campaign both set, core in reset, size or alignment) does not set it, and neither does a COMMAND
write with only abort or with no bit set. The refused write has no other effect, so busy, the
command outstanding and the core stay as they were. IRQ_STATUS[2] and STATUS[4] change together at
the end of the first ERROR cycle, and the next transfer reads both.

A write with bit 2 set clears IRQ_STATUS[2], and a write with bit 2 clear leaves it. A fabric reset
clears it and IRQ_ENABLE[2], while a core reset leaves both. A further refusal while the bit is set
leaves it set, because IRQ_STATUS counts no events. irq is high while IRQ_STATUS & IRQ_ENABLE is
not zero over all three bits.

=================================================  ========================================================
Case                                               Outcome
=================================================  ========================================================
Settings refusal and the end of a command          Cannot meet in one cycle, because the check refuses a
                                                   command for its settings only while busy is clear.
                                                   A COMMAND write that completes after busy has
                                                   cleared sets bit 2 beside bit 0 or 1, and neither
                                                   clears the other.
Settings refusal and a write to IRQ_STATUS         The refusal comes first, because it ends the
                                                   COMMAND write's data phase. A write of one to bit 2
                                                   in the next transfer clears it.
Settings refusal while IRQ_STATUS[2] is set        The bit stays set.
=================================================  ========================================================

Releases 1.1 and 1.2 (ID version 2) have two bits in IRQ_STATUS and IRQ_ENABLE. Bit 2 reads 0 there,
and a settings refusal raises no interrupt.
