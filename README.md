# lbp_tracker

`lbp_tracker` is a local binary pattern target tracker for a 1,000 fps
industrial vision processor, implemented in IHP SG13G2 at 135 MHz. It takes a
sensor stream of four 8-bit pixels per clock, follows one 32 x 32 object
window by matching subregion histograms of uniform LBP codes, and returns the
window's new position and SAD once per frame on a valid/ready port. A 177-bit
write stream of the neighbouring blocks crosses it in exactly two cycles. The
block holds about 32,000 logic cells and ten SRAMs, with an APB register file
on its own 50 MHz clock.

![Floorplan of the frozen database of run R30 (release 1.2): SRAMs named, cells coloured by unit, through-bus band, spare clusters in orange](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is in [doc/design_review.rst](doc/design_review.rst). The
chip integration notes are in [doc/integration.rst](doc/integration.rst),
and the kit-update ECO is described in [doc/eco.rst](doc/eco.rst).

## Status

**Release 1.2 is signed off on both databases, and every own check
passes; it is not yet released.** It is a new layout of the block, made by
the scripts of release 1.1 from RTL with four mends, the saturating event
counters (specification sections 6.3 and 15, design review rows F1 to F6)
and a registered status comparison. Run R34 was `make -j2 signoff` in one
command from a clean clone of 32c09f3, placed beside the lock, in a memory
cgroup limited to 23.5 GiB on eight CPUs. It ended with exit 0 in 2 h 40
min and built the databases of run R32 (`runs/release_r33.rst`). The
frozen database gave
SIGNOFF PASS with 29 checks: setup at slow +0.450 ns in `func` and +0.762
ns in `shift`, hold at fast +0.036 ns, worst clock-pin transition at typ
93.91 ps, power 59.00 mW. The kit ECO database gave SIGNOFF PASS with 30
checks, the `[frozen]` table among them: setup at slow +0.409 ns in `func`
and +0.607 ns in `shift`, hold at fast +0.023 ns, worst clock-pin
transition 98.57 ps, power 60.63 mW. DRC and LVS are clean on both. The
kit ECO changed 651 instances (1.47%), moved no kept cell more than 18.90
um and added no cell on a clock net. `signoff/pending` holds no row.
`signoff run --release` has not been run on these databases, so release
1.1 (below) stays the released block.

Release 1.2 against run R29, the first layout of the same RTL mends:

- **Status launch from registers.** The comparison of the core's status
  with the last status sent is a register, so the launch that loads the
  116 bundle registers starts at registers and leaves one cycle after the
  status changes (specification 6.3). In R29 that path was the frozen
  design's worst and missed setup by 0.532 ns in the kit ECO's routed
  rounds, which then placed 28 skew buffers.
- **Far clock sinks.** A flip-flop more than 150 um from the buffer that
  drives its clock net, with no leaf buffer within 80 um that has room,
  gets a new leaf buffer beside it. R30 placed 24 (17 of them for spare
  flip-flops), and the worst clock-pin transition at typ fell from
  182.94 ps to 93.91 ps on the frozen database.
- **Wire order.** The finishing stage stores again, in a walk from its
  driver, a wire whose stored path order makes OpenROAD's extraction
  split it, with the same shapes. That was the cause of `_17927_` in
  R29's kit ECO database; R30's databases had none (`wire order: 0
  split`).
- **Bounded ECO moves.** The kit ECO's routed rounds free only cells at
  their frozen places and bound the legalizer, and the frozen flow's
  routed repair legalizes its cells near their places with tie cells,
  spares and tree buffers locked.
- **Input nets held in the kit ECO.** The kit ECO's repair leaves the
  nets of the input ports alone, so each input keeps its frozen first
  cell beside the pin and the timing models stay within 1.1 ps of the
  full timing.

Release 1.2 against release 1.1:

- **RTL mends.** A write takes effect only in the access cycle that
  completes it, so a write of ACQUIRE that meets the wait states after
  `presetn` inverts the toggle once. The register file's first transfer
  after `presetn` carries the reset values, so a later write of ENABLE 1
  acquires whatever acquire bit the core last applied. The status bundle
  has no reset and holds through a core reset while the register file
  captures it, so `pclk` must run at 8 MHz or faster (specification
  6.1). The capture assertion no longer fails on a core reset just after
  a region's last beat, and the status assertion admits the second
  launch that `presetn` causes after a status change (specification
  6.3). Each mend has a test that fails on the RTL of
  9ccebb4 or on a copy with the mend taken out (`runs/release_r29.rst`,
  section 2).
- **Saturating counters on scan.** `FRAMES_SKIPPED`, `FRAMES_ABANDONED`,
  `RESULTS_DROPPED` and `CONFIG_REFUSED` stop at 0xFFFF until a core
  reset (interface section 5.1). They are in the RTL, so their full and
  high registers are scan flip-flops: R30's frozen database holds 8,649
  scan flip-flops in nine chains and none without scan. The floorplan and
  scan check counts a spare flip-flop that drives a load as a flip-flop
  without scan.
- **Revision 1.2's metal-only fix is not released.** Its metal database
  (run M19, commit e8f8041) signed off but was not full scan and could not
  carry the RTL mends (`doc/eco.rst`, section 5; `runs/metal_m19.rst`).
  The stage lies in the tree outside `make` and CI, with its patch and
  sign-off configuration in `eco/` and its scripts in `flow/metal_*.tcl`,
  `scripts/metal_fix.py` and `scripts/metal_wires.py`, and it runs at
  commit e8f8041.

**Release 1.1 is commit af8499c (release run R28).** `make -j2 signoff` in
one command from a clean clone of af8499c, placed beside the lock, ended
with exit 0 in 3 h 58 min (on a machine about twice as slow as
earlier runs'): SIGNOFF PASS on both databases (29 and 30 checks, `lock`
and `clocks` among them, the `[frozen]` table on the ECO's) and every own
check passing on both. After `make signoff` had recorded its figures,
`signoff run --release` on each configuration in the same clone gave
SIGNOFF PASS (30 and 31 checks, `record` among them) in about 17 minutes
side by side. The kit ECO's first legalization no longer pushes a chain of
cells into one it did not see, which had stopped run R27
(`runs/release_r28.rst`).

**Release 1.0** is commit 914dbea (release run R17). Run R18 built it again
with `make -j2 signoff` in one command from a clean clone of 914dbea,
placed beside the lock: exit 0 in 2 h 12 min, SIGNOFF PASS on both
databases (29 and 30 checks, `lock` among them) and every own check
passing. Its frozen figures equal R17's; its ECO's setup (+0.013 ns at
slow) and SRAM input slew (78.1%) differ from R17's (+0.019 ns, 78.4%)
at the same 841 changed instances, and an earlier clean run of the same
files gave +0.033 ns and 856: the kit-update ECO of release 1.0 does not
repeat exactly from run to run (`runs/release_r22.rst`, section 5). The
1.0 columns below come from R18, one commit in one command.

Release 1.1 against release 1.0 (specification sections 8, 13.2 and 14;
`runs/release_r22.rst`, `runs/release_r24.rst`, `runs/release_r28.rst`):

- **Spare cells.** 105 clusters of ten cells each (2-input NAND and
  NOR, XOR, 2:1 multiplexer, AND-OR, inverter, buffer, resettable
  flip-flop and two tie cells), placed after global placement on legal
  sites over every row of the standard-cell area, `dont_touch`, inputs
  tied low, outputs open, off the scan chains. Each spare flip-flop takes
  the clock net of the nearest register; its reset is tied low like its
  data, since on the nearest register's reset net a far cluster hung a
  300 um branch that repair could not buffer (RSZ-3006 in runs R22 and
  R23). `scripts/check_spares.py` checks them on both databases in
  `make signoff`; the kit-update ECO leaves them as they are, which
  `scripts/eco_changes.py` checks.
- **Near-critical registers at their cause.** The sequencer's status
  counters took their decision through 3.6 to 4.5 mm of wire from the
  block between the capture banks; their events are now registered one
  cycle after the frame start, and a partial blockage keeps room in the
  rows between the capture banks during global placement. In run R21 the
  match's result and position registers still took skew buffers: every
  one of the 19 worst frozen paths started at `u_sequencer.publish_reg`,
  which gated the move's adder. The move no longer tests `publish`, which
  is now the last select only (proven equal to 1.0's unit by
  `scripts/equiv_unit.sh`). In R25 neither the counters nor the match
  registers missed; one `u_patch[3]` address register took a skew buffer
  in the ECO's first routed round, and with resizing first the kit ECO
  of R26 placed none (third attempt, commit 536287f). The release ECO
  (R28) added no cell on any clock net: its first routed round read
  +0.164 ns at slow with no endpoint missing.
- **ECO displacement.** The first legalization of the kit-update ECO
  puts new cells and overlapping replacements on free sites, in a
  neighbour's place or by pushing the row apart, none more than 19 um,
  where R21 left 551 port hold buffers to the legalizer beside the
  replacements and moved 85 kept cells up to 98 um. A replacement that
  reaches past its row's end counts as overlapping (R24 stopped on eight
  such cells), and a push sees every cell of its row (R27 stopped on
  two flip-flops pushed into cells beyond the push's window). In R25 and
  R28 the largest move was 18.96 um.
  `scripts/eco_changes.py` reports the ten largest moves and fails above
  20 um.
- **Density measure.** The centre-column tile density counts standard
  cells only, clipped to the tile, fill, decap and taps aside; the 70% bar
  is judged after placement, and the figure after the ECO is reported.

Open items and weaknesses, each with its cause in the records:

- The frozen flow's routed repair can stop with DRT-1231 on an SRAM tie
  pin, and the router's next run in the same session then keeps the
  markers that stood at the stop (78 in runs R30 and R31), though the
  stopped run wrote no wire. The frozen ECO stage routes those nets again
  in a session of its own (96 nets, no marker left); the cause inside
  the router was not traced.
- The kit ECO's global routes of the whole design overflow beside the
  west pins (156 regions in R31 with the input nets held, 268 in R30)
  and are allowed to; the detailed router and the marker count judge the
  changed nets.
- The frozen flow's routed repair finds no place within its bound for
  some of its cells, and the legalizer then runs without the bound (in
  R30, 65 cells and 181.4 um at most, new cells included; R31's frozen
  database is the same).
- Bench run `status_reset` meets the window of design review row F6 in
  4 of its 24 episodes, at both values of the status request bit, a
  count that only a probe copy of the bench gives, because the bench
  cannot see the request bit (`runs/release_r30s.rst`, section 5).
- `pclk` must run at 8 MHz or faster (specification 6.1): below that a
  status capture that a core reset opens can still be under way at the
  core's next status launch.
- A write taken twice in the wait state after `presetn` is not visible
  at the ports alone, because the first transfer then carries the reset
  values; only the register file's unit bench catches that fault alone.
- The tree builder hangs some flip-flops far from their buffer. The clock
  tree stage moves each one more than 150 um away onto a leaf buffer
  within 80 um or gives it a new leaf buffer (24 in R30, 17 of them for
  spare flip-flops), which adds a buffer's delay to that register's
  clock.
- The kit ECO's hold repair adds cells that its first legalization sets
  on the nearest free site, up to 224.8 um from where the resizer put
  them in R28 (223.8 um in R30 and R31); as new cells they are outside the move check, and their
  paths met timing (`runs/release_r28.rst`, section 7).
- The match change removed the skew buffers on its registers (R25), and
  the kit ECO's one skew buffer in R25 sat on a path from
  `u_sequencer.patch_sad_start_reg` through an `sg13g2_buf_2` driving
  0.29 pF; with resizing first (R26, R28) none was placed, but that weak
  buffer stays in the frozen database.
- The centre tile reads 85.6% after the ECO against 67.9% after
  placement (R31); only the placement figure is judged.
- The kit-update ECO of release 1.0 does not repeat exactly between runs
  of one commit (R17, R18 and an earlier clean run: +0.019, +0.013 and
  +0.033 ns at slow); the cause was not traced.
- The first routing of the kit-update ECO depends on the state of the
  timer (trials T10 and T11); the cause inside the router was not traced.
- The resizer crashed in repairs on routed databases without a fresh
  global route (trial T12), so the routed rounds resize and swap pins only.
- RTL equivalence in sign-off: 6 of 29,055 compare points rest on 20,000
  random cycles in R30 and R31, not a proof, as the command notes.
- Some scripts share runs of six or more lines of the same shape: the
  database reading of `scripts/skew_buffers.py` and
  `scripts/check_spares.py`, and several places in the metal stage's
  `scripts/metal_fix.py` and `scripts/metal_wires.py`, which stay as the
  stage ran them.

Runs are recorded in [runs/index.rst](runs/index.rst). Sign-off figures come
from the command's own extraction, with each mode and corner in a session of
its own; flow figures from the flow's own extraction are marked as such.
The following table gives the targets against the measured results.

| Target | Specification | Release 1.0 frozen, run R18 (914dbea) | Release 1.0 ECO, run R18 (914dbea) | Release 1.1 frozen, run R28 (af8499c) | Release 1.1 ECO, run R28 (af8499c) | Release 1.2 frozen, run R34 (32c09f3) | Release 1.2 ECO, run R34 (32c09f3) |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Setup at slow | 7.407 ns, 0.22 ns uncertainty | func +0.175 ns, shift +0.452 ns, TNS 0 | func +0.013 ns, shift +0.123 ns, TNS 0 | func +0.575 ns, shift +0.939 ns, TNS 0 | func +0.164 ns, shift +0.768 ns, TNS 0 | func +0.450 ns, shift +0.762 ns, TNS 0 | func +0.409 ns, shift +0.607 ns, TNS 0 |
| Hold at fast | met | +0.024 ns | +0.024 ns | +0.018 ns | +0.026 ns | +0.036 ns | +0.023 ns |
| Clock transition at typ | sign-off: 150 ps | met | met | met | met | 93.91 ps | 98.57 ps |
| Hold-fix cells | under 8% | 1.22% | 1.62% | 1.01% | 1.17% | 1.17% | 1.74% |
| SRAM pins at slow | own: 80% | output 25.3%, input 73.7% | output 27.2%, input 78.1% | output 29.3%, input 67.3% | output 31.8%, input 71.5% | output 22.8%, input 73.5% | output 24.6%, input 73.5% |
| Centre tile density | own: under 70% after placement | 68.4% (1.0 measure) | not judged | 68.5% | 85.0%, not judged | 67.9% | 85.6%, not judged |
| Spare cells | clusters within 150 um, at most 2% | none | none | 105 clusters, 1.65%, 141.3 um | 1,050 spares unchanged, 1.62% | 103 clusters, 1.61%, 142.9 um | 1,030 spares unchanged, 1.58% |
| Kit update | no banned cell, at most 4% changed, no move over 20 um | 8,048 banned | 841 changed (1.96%); moves not checked in 1.0 | 7,835 banned | 478 changed (1.08%), largest move 18.96 um | 8,071 banned | 651 changed (1.47%), largest move 18.90 um |
| Skew buffers in the ECO | none | n/a | 5 (R17) | n/a | none | n/a | none |
| Full scan | every flip-flop on a chain | not recorded | not recorded | 8,638 flops in 9 chains | 8,638 flops in 9 chains | 8,649 flops in 9 chains, none without scan | 8,649 flops in 9 chains, none without scan |
| `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS (R17) | SIGNOFF PASS (R17) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | not run | not run |

The die and core are those of the freeze in every column. The R34 columns come from `make -j2 signoff` in one command from a clean clone of 32c09f3, the sign-off's own runs with `--record` and the own checks of `scripts/own_checks.sh` (`runs/release_r33.rst`). Run R32 (2428a11) built the same two databases, with the same figures (`runs/release_r31.rst`). Run R30 (6e1ddbc) built the same frozen database, with the same figures, and a kit ECO that moved nine kept cells up to 47.64 um and placed one skew buffer (`runs/release_r30.rst`). Run R29 (53c3de4), the first layout of release 1.2, failed sign-off on both databases (`runs/release_r29.rst`). Revision 1.2's metal database of run M19 (commit e8f8041) signed off with 30 checks but is not released (`runs/metal_m19.rst`).

### RTL freeze

The RTL was frozen at commit 56b5e42, after the last changes that the runs
called for. pready is now a register, because run S1 found presetn joined to
pready through the test bypass with no register (shift output budget missed by
0.791 ns), and the match clamps a move by limits that the sequencer registers
when it applies the sizes, because run S1 missed setup by 0.495 ns from the
update phase through the bundle-size mux into the position registers. From
the freeze on, CI runs coverage (100% of lines and 99.5% of branches, against
90%) and mutants (18 of 20 control mutants killed; the two survivors are
analysed in the design review).

Release 1.1 changes the frozen RTL in two units, each for a timing cause
that the runs traced: the sequencer registers its skipped and abandoned
counter events one cycle after the frame start (specification 2.7), and
the match's move no longer tests `publish`, which selects the finished
move last. The second leaves the unit's function as it was, which
`scripts/equiv_unit.sh trk_match 914dbea moved_x moved_y` proves at every
matched register and port (the asynchronous resets are modelled as
synchronous in the proof); the first shifts two counters by one cycle,
which the unit bench checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model in Python and the generator of `tests/cases/` |
| `tests/` | model tests, unit testbenches, case files, four-state reset check, scan shift simulation |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's repair variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | tools: content stamps, unit table, floorplan and scan check, hold-fix share, feed points, test suite |
| `signoff/` | sign-off configurations, locked limits, open items |
| `eco/` | revision 1.2's metal-only fix: RTL patch and sign-off configuration, outside `make` and CI |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, design review, integration notes |

## Tools

The project needs the installed tools `yosys` (with `read_slang`),
`openroad`, `sta`, `verilator`, `iverilog`, `klayout`, Python 3 with pytest
and numpy, the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, the flow platform
files under `$FLOW_HOME/platforms/ihp-sg13g2`, and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off. The SDC sources the command's helper `/opt/signoff/sdc.tcl` for
the port budgets, as the command requires.

## Use

| Command | Result |
|---|---|
| `make test` | the test command: model tests, unit benches, four-state reset check, update bound, kit-update check on good and bad builds, sign-off function checks (lock, design, bench, mutants, coverage), the counter-limit mutants, the flow through placement, the floorplan, density and scan check, the scan shift simulation and the early sign-off run |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages into `build/lbp_tracker/` |
| `make cts`, `make route`, `make finish`, `make gds` | clock tree, routing with the routed repair, the ECO stage, fill and GDS |
| `make views` | hand-off views of the frozen database (LEF, Liberty per mode and corner, SPEF per extraction corner, SDC per mode, netlists) into `build/lbp_tracker/views/`, with the models checked against full timing |
| `make kit` | the late kit update, built from the installed kit into `build/kit/` and checked |
| `make kit-dry-run` | the frozen database timed and checked under the updated kit |
| `make eco`, `make eco-views` | the kit-update ECO on the frozen routed database into `build/lbp_tracker_eco/`, and its views |
| `make signoff` | both databases with GDS and views, the dry run, both whole sign-off runs with `--record` one after the other, and beside the first the project's own checks (`scripts/own_checks.sh`): scan shift simulation, hold-fix share, spare check and SRAM pin limits of each database, floorplan and scan check, change count, moves and spares of the kit ECO, skew buffers of the kit ECO, four-state check and update bound (the views' check against full timing runs with the views). A failed own check that `signoff/pending` lists is open, as in the sign-off command; the target fails on any other |
| `tests/eco/saturation_mutants.sh` | the sequencer's unit bench and the top-level saturation run on the RTL and on five mutants, each of which takes one counter's saturation out or shortens its late detector and must fail |
| `tests/scan/run.sh [--break] [NETLIST]` | scan shift simulation through the nine chains; `--break` breaks one chain to show the check failing |
| `tests/eco/run.sh DIR` | the ECO change count on scratch copies of the frozen database, seen to fail on moved cells, a banned cell left, a moved macro and a moved pin |
| `make cases` | regenerate `tests/cases/` from the model |
| `tb/run_local.sh` | the testbench alone, every run |

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes, not their dates.

`make -j2 signoff` from an empty build folder needs a machine with 8 cores
and 23.5 GiB of memory. Run R34 was that command from a clean clone of
32c09f3 in a memory cgroup limited to 23.5 GiB on eight CPUs, which stands
in for such a machine. It ended with exit 0 in 2 h 40 min, and its
resident memory peaked at 12.92 GiB (17.13 GiB with page cache) in the kit
ECO's sign-off run (`scripts/peak_memory.py`, `runs/release_r33.rst`). The
two whole sign-off runs go one after the other, because side by side they
held 23.43 GiB under the same limit and stalled (run R33).
