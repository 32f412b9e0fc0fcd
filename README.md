<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- Suining-NXU block overview and status                                   -->
<!-- ======================================================================= -->

# Suining-NXU

Suining-NXU is the hypercube net-exchange unit of an emulator compute chip,
in ASAP7 at 1.0 GHz. In every cycle of a schedule it gathers 16 bits from each
of four value banks, sends the 64-bit word on the cube link of the active
dimension, and scatters the 64-bit word received on that link back into the
banks. The top level `nxu_top` holds the step sequencer, the address lists,
the dimension switch and an AHB-Lite slave on the 400 MHz fabric clock. The
value bank `nxu_bank` is a hardened partition placed four times. The design
has 32 SRAM macros (16 value, 8 list and 8 address-list macros). A 1.1 GHz
speed grade of the ECO revision, with the same outline, pins, macros and
latencies, is released as release 1.1 (`g11`, section below).

![Routed top level](doc/img/top_placed.png)

The picture shows the routed top of run MS3 with the routed bank drawn into
each of its four places along the south edge: value macros (orange), list
macros (brown), gather crossbar (green), scatter crossbar (purple), cluster
port (yellow), configuration port (pink) and clock gates (red). The top's
strip along the north edge holds the eight address lists (orange), flip-flops
(blue) and clock gates (red). It is made by `make picture` from the final
databases of both levels.

## Status

**Crossing and reset mend: from commit f76d878 on, not yet signed
off.** After release 1.1, bench runs showed three faults of the reset and
crossing logic, shared by every revision: an `hrst_n` fall in the first
data-phase cycle could hang the AHB slave or perform a write nobody made,
an `xrst_n` fall could end a read OKAY with wrong data, and a cluster load
word taken at the last open edge before the `xclk` reset was lost. Commit
f76d878 mends them in `nxu_ahb`, `nxu_csr` and `nxu_bank` (specification,
sections 6.1, 6.2 and 11), and commit b6a2a9c adds three bench tests that
fail on the old RTL of the base, the ECO revision and the grade and pass on
the mended RTL (section Testbench). Rebuilding both releases from the
mended RTL has begun (record MS10):

| Level | State | Run and commit |
|---|---|---|
| `nxu_bank_g11` | SIGNOFF PASS, 30 checks, `--release`: setup +11.6 ps at SS, hold +6.0 ps at FF, IR drop 0.76%, 45.1 mW; views committed in `views/g11` | W60, c24ee5e with the views of 5d9cfdd |
| `nxu_top_g11` | With 50 rounds the first global route ends with 154 gcells over by one track (151 on M4), beside the dimension-1 receive list and in the port band; with 100 rounds no overflow, but setup at global route reads -1,742.7 ps at SS from the reset's retiming register, with slews up to 3.7 ns; cause not found | MS12, c24ee5e and the route settings of 5a4d1aa |
| `nxu_bank` | SIGNOFF FAIL on port skew, 50.1 ps against 50 ps at SS (four cluster load-data registers behind the fix stage's clock buffers), and on `rebuilt` and `record`, since its views and figures are not committed; slack, IR drop, LVS, gatesim, bench and coverage pass | W61, bffa486 |
| `nxu_top`, `nxu_top_eco` | The base top stops in its first global route with two gcells over by one track, over the same receive list; not signed off | MS13, bffa486 |

The release runs on a fresh clone of one commit, the own checks and the
views checks of the mended RTL are still to be made. The sections on
releases 1.0 and 1.1 below, and the table of targets, give the figures of
those releases, whose layouts were built from the RTL before the mend.
`signoff/pending` lists the open items of the mended RTL.

**Release 1.1: commit dd76aa7, run MS6.** Release 1.1 is the 1.1 GHz
grade, `nxu_bank_g11` and `nxu_top_g11`. Run MS6 rebuilt both grade levels
from a fresh clone of commit dd76aa7, with an empty build folder and an
empty `HOME`, in one command at eight threads, with no stage run by hand,
and ran `signoff run --release` on both grade configurations and every own
check of the grade (2026-12-28, 14:57:27 to 17:17:38 UTC, 2 h 20 min,
exit 0):

    make -j3 signoff-g11 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

| Level | Verdict | Checks | Run |
|---|---|---|---|
| `nxu_bank_g11` | SIGNOFF PASS | 30 passed; not applicable: frozen, antenna, levels, faults | W48 |
| `nxu_top_g11` | SIGNOFF PASS | 31 passed, levels included; not applicable: frozen, antenna, faults | W49 |
| Own checks of the grade | pass | all, the access bound included (at most 6 cycles of 7) | O27 |
| Top Liberty against flat timing | pass | 252 arcs at SS, TT and FF | V16 |

Each sign-off run passed `lock` (the locked bench with both ECO bench
patches), `rebuilt`, `goals` and `record`. The grade's layouts that MS6
built are those of GB7 and GT6 (final DEF and netlist byte-identical), and
its hand-off set equals the committed views (section Hand-off of release
1.1 below). Run MS7 repeated release 1.0's release command on a fresh clone
of the same commit, beside MS6 (14:57:29 to 16:53:26, 1 h 56 min, exit 0):

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It gave SIGNOFF PASS for `nxu_bank` (W50, 30 checks), `nxu_top` (W51, 31
checks) and `nxu_top_eco` (W52, 32 checks, with the corrected bench), every
own check of both revisions passed (O28, O29), both top views passed
against flat timing (V17, V18), the views that it built equal the
committed ones, and every figure equals MS4's. Record MS6 gives both runs;
`runs/excerpts/release_ms6_ms7.txt` holds their sign-off and own-check
lines.

**After release 1.1: commit 6ce602f, runs MS8 and MS9.** The fix and ECO
stages now source one file of shared helpers, `flow/edit.tcl` (database
names, the list of changed nets, and detailed routing with its DRT-1231
retries), in place of a copy in each, and CI runs the access-time check's
short bench run of each revision (CI20). Both release commands ran again on
fresh clones of commit 6ce602f, in the same way (2026-12-28): MS8
(`make -j3 signoff-g11 ...`, 20:03:54 to 22:13:52, exit 0) gave SIGNOFF
PASS for `nxu_bank_g11` (W53, 30 checks) and `nxu_top_g11` (W54, 31
checks), O30 and V19 passed; MS9 (`make -j3 signoff ...`, 20:03:54 to
21:54:55, exit 0) gave SIGNOFF PASS for `nxu_bank`, `nxu_top` and
`nxu_top_eco` (W55 to W57; 30, 31 and 32 checks), O31, O32, V20 and V21
passed. Every sign-off figure equals MS6's and MS7's, and
`scripts/compare_builds.sh` found the final DEF and netlist and every file
of the hand-off sets the same as MS6's and MS7's (26 and 52 files; SPEF but
for its date, GDS by cells and shapes). Record MS8 gives the runs and
`runs/excerpts/release_ms8_ms9.txt` their lines. Release 1.1 remains
commit dd76aa7 and release 1.0 commit f8fc6bb; MS8 and MS9 show that both
rebuild unchanged at commit 6ce602f.

![Routed grade top, release 1.1](doc/img/top_g11_routed.png)

The routed grade top of release 1.1, with the routed grade bank drawn into
its four places, in the colours of the picture above. `make top-g11-picture`
and `make bank-g11-picture` on MS6's final databases drew both grade
pictures in `doc/img` equal byte for byte to the committed ones.

**Release 1.0: commit f8fc6bb, run MS4.** Run MS4 rebuilt every level of
both revisions from a fresh clone of commit f8fc6bb, with an empty build
folder and an empty `HOME`, in one command at eight threads, with no stage
run by hand, and ran `signoff run --release` on each configuration and
every own check (02:49 to 05:55, 3 h 6 min, exit 0):

    make -j3 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

SIGNOFF PASS for the partition (W31, 30 checks), the base top (W32, 31
checks) and the ECO top (W33, 32 checks), each with its outline goal and
record; every own check of both revisions passed (O18, O19), and the top's
Liberty views of both revisions passed against flat timing (V6, V7). The
views that MS4 built equal the committed ones, and `signoff/pending` was
empty at that commit, as it is again at this one. RTL is frozen at commit a8a1b85
(the specification, section 11); the ECO revision is that RTL with the
patches of `eco/`. Record MS4 gives the run. Run MS5 repeated the same
command on a fresh clone of commit 3452e2b, which carries the grade's
changes to the shared flow scripts: every view it built equals the
committed one, and the release runs W43 to W45 passed with MS4's figures
(record MS5). The bench of the ECO revision and of the grade is `tb/nxu_tb.sv` and
`tb/nxu_model.sv` with `eco/tb.patch` and then `eco/tb_crossing.patch`
applied (section Testbench below); all four files were locked until
commit b6a2a9c. The second patch places the `invalid_edges` requests by the
phase of both clocks (record IE1), so `make signoff` at commit dd76aa7 ran a
bench that differs from release 1.0's in that placement only. With it, the ECO top's bench,
gatesim on both netlists, coverage and mutants reach release 1.0's figures
at 1.0 ns (run IE2). The base and bank benches are unchanged.

**Base revision.** The flat timing check had read setup -12.7 ps at SS into
`u_bank3`'s value macros on layout T11 of run MS1 (O4, record MS2). The
banks clock their value macros some 100 ps before their flip-flops, to
which the top's tree is balanced, and the banks' views, which leave out the
derates of the bank's inside and the slew at each pin, read these paths up
to 43 ps better than flat timing, so the top's repair left them. The top's
fix stage (`flow/fix.tcl`, settings in
`flow/nxu_top.fix.tcl`) joins the clock pins of two clock gates of the
top one buffer higher in their tree (the configuration write data and the
captured list addresses, 25 and 33 ps earlier at SS) and puts 30 delay
cells where hold then fell short; no port register's clock moved. Flat
setup at SS is +6.5 ps and hold at FF +4.5 ps on sign-off's extraction
(O18); record MS3 gives the analysis. MS4's layouts of both levels are
byte-identical to those of MS3 (R5 and T15).

**ECO revision.** The patch (`eco/`), its specification
and review, testbench, mutants and freeze proof are done. The ECO stage
adds 129 cells to the routed base top, moves none and replaces ten buffers
by the OR gates of the new read terms. After the last route it moves to
SLVT, in place, the two base inverters whose own nets the freeze gate taps
(flat setup at SS from -4.7 ps in E11 to +6.3 ps, record MS3) and the two
registers `rx_ptr[2]_reg` and `rx_ptr[6]_reg`, whose output nets the ECO
taps and which reached 312.5 and 398.5 ps of slew at SS against 320 ps
(224.3 and 287.0 ps after; record MS4). Layout E14; MS4's ECO layout is
byte-identical to it.

**1.1 GHz grade: release 1.1 (run MS6).** The grade
implements the ECO revision's function with `xclk` at 909 ps
(specification, section 12). The grade bank GB7 and the grade top GT6 are
routed with release 1.0's outline and pins. The release run MS6 gave SIGNOFF PASS for the grade bank (W48, 30 checks)
and the grade top (W49, 31 checks), both `--release` runs, and every own
check of the grade passed, the access bound included (O27). Before it, run
MG2 at commit 40ec60e in the working folder gave the same verdicts and
figures (W46, W47, O26).
Both runs used the locked bench with `eco/tb_crossing.patch` (record IE1),
which places the requests of `invalid_edges` by the phase of both clocks,
so the run passes at 909 ps as at 1.0 ns. The
figures of the grade column are those of MS6's runs where MS6 made them,
and otherwise of the run named; they are the flow's own where the run is a
GB, GF or GT run, and sign-off's where it is a W run. Run MG1, one `make -j3 signoff-g11` on a fresh clone of commit
3452e2b, built both levels with views equal to the committed ones, and its
runs W41, W42, O23 and V12 read the figures of W38, W40, O22 and V11; it
ends with exit status 2 on the access bound alone (record MS5).

The table gives the targets against the measured results. Each figure names
the run that made it; the runs are listed in `runs/runs.rst` with the commit
each ran on. The grade column's W48, W49, O27 and V16 and the runs W50 to
W52, O28, O29, V17 and V18 ran on commit dd76aa7.

| Target | Limit | Base | Run | ECO | Run | 1.1 GHz grade | Run |
|---|---|---|---|---|---|---|---|
| Throughput, tx and rx | 64 bits per cycle each | 64.00 and 64.00 | W12 | 64.00 and 64.00 | B3 | 64.00 and 64.00 | W49 |
| Testbench runs, top | all pass | 4 of 4 runs, RTL and both netlists | W32 | 5 of 5 runs, RTL and both netlists | W33 | 5 of 5 runs, RTL and both netlists, with the corrected bench | W49 |
| Mutants, top: all and control | 85% and 70% | 90% and 95% | W32 | 93.3% and 95% | W33 | 93.3% and 95% | W49 |
| Mutants, bank: all and control | 85% and 70% | 100% and 90% | W31 | bank unchanged | W31 | 100% and 90% | W48 |
| Coverage, top: lines and branches | 90% | 100% and 98.8% | W32 | 100% and 100% | W33 | 99.26% and 99.40% | W49 |
| Access time of every `xclk` access | 7 cycles | at most 6 in every bench run | O18 | at most 6 in every bench run | O19 | at most 6 in every bench run | O27 |
| Formal: bank holds under `frz`, freeze flags | proved | both proved | F1 | freeze flags with the new term | F2 | freeze flags with the folded term; bank RTL unchanged (F1) | F3 |
| Cells placed, all levels | about 96,000 | 99,645 (13,233 top, 4 x 21,603 bank) | T15 | 99,764 (13,352 top) | E14 | 106,424 (13,640 top, 4 x 23,196 bank) | O27, W48, W49 |
| ECO cells added or moved, top | 150 | | | 129 added, 0 moved (10 buffers replaced; 2 base inverters and 2 base registers in SLVT, in place) | W33 | not applicable |  |
| Partition utilization at start | 48% | 48.0% | O1 | unchanged | | 48.0% | GB7 |
| Die outline | about 2:1, goals 67,200 and 13,700 um2 | 362.8 x 185.0 um, 67,105 and 13,625 um2 | W31, W32 | unchanged, frozen | W33 | both LEFs equal to 1.0's (292 and 1,208 pins); goals met | O27, W48, W49 |
| Setup and hold, bank, SS and FF | 0 ps | +11.8 ps and +1.2 ps | W31 | bank unchanged | W31 | +9.2 ps and +2.5 ps, both modes | W48 |
| Setup and hold, top, SS and FF, both modes | 0 ps | +12.3 ps and +4.5 ps | W32 | +4.8 ps and +4.1 ps | W33 | +10.6 ps and +3.7 ps | W49 |
| Flat setup and hold across the levels, func | 0 ps | +6.5 ps at SS, +4.5 ps at FF | O18 | +6.3 ps at SS, +4.1 ps at FF | O19 | +7.8 ps at SS, +2.5 ps at FF (inside a bank); +6.6 ps into the banks | O27 |
| Freeze path slack into the banks, flat at SS | 40 ps kept for the ECO; 0 ps in the ECO | +70.2 ps | O18 | +48.2 ps | O19 | +39.7 ps | O27 |
| Port skew at SS, top | 5% of the period | 46.8 ps of 50 | W32 | 47.5 ps of 50 | W33 | 28.2 ps of 45.5 | W49 |
| Clock slew at TT, own check | 60 ps | bank 58.9 ps, top 53.3 ps | MS4 | top 53.3 ps, every new flop included | MS4 | bank 49.9 ps, top 57.9 ps | O27 |
| Router markers | 0 | bank 0, top 0 | W31, W32 | top 0 | W33 | bank 0, top 0 | W48, W49 |
| DRC and LVS | clean | both clean; DRC on a sample of each die's 10 um windows (36 of the bank's 144, 141 of the top's 703); with further seeds no marker on 70 and 394 windows | W31, W32, DRC4 | clean, on the same sampling; with further seeds no marker on 393 windows | W33, DRC4 | both clean; with further seeds no marker on 95 of the bank's 144 windows and 645 of the top's 703 (DRC5) | W48, W49, DRC5 |
| Static IR drop, bank and top share | 1.5% each | bank 0.69%, top 1.13% | W31, W32 | top 1.13% | W33 | bank 0.76%, top 1.21% | W48, W49 |
| Power on the workload | upper estimate 230 mW | bank 42.3 mW, top with banks 197.5 mW | W31, W32 | 197.5 mW with banks | W33 | bank 45.1 mW, top with banks 211.0 mW (macros 208.9 mW) | W48, W49 |
| SLVT share | 25% per level | bank 1.15%, top 2.83% | O18 | top 2.92% | O19 | bank 5.64%, top 3.74% | O27 |
| Busiest cut of the top's strip | counted | 809 nets at x = 178 um | T10 | not counted | | not counted |  |
| Scan chains, routed netlists | flushed, at most 400 flops | 4 and 24 chains pass, longest 191 and 286 | O18 | 24 chains pass, longest 301 | O19 | 4 and 24 chains pass, longest 191 and 291 | O27 |
| Four-state run after reset | no unknown control output | none unknown, RTL and routed netlists | O18 | none unknown, RTL and routed netlist | O19 | none unknown, RTL and routed netlists | O27 |
| Top Liberty against flat timing of its port paths | within each arc's terms | 236 arcs at SS, TT and FF | V6 | 252 arcs at SS, TT and FF | V7 | 252 arcs at SS, TT and FF | V16 |
| Whole sign-off run, release | SIGNOFF PASS | bank PASS, 30 checks; top PASS, 31 checks | W31, W32 | PASS, 32 checks | W33 | bank PASS, 30 checks; top PASS, 31 checks, `--release`, with the corrected bench | W48, W49 |

Figures that depend on the macros rest on their typical-only views and are
estimates.

### Margins to watch through the ECO

A block owner watches these thin margins of the base, each from its run.

| Margin | Figure | Run |
|---|---|---|
| Top port skew | 46.8 ps of 50 (47.5 in the ECO) | W32, W33 |
| Flat hold at FF, func | +4.5 ps (+4.1 in the ECO) | O18, O19 |
| Flat setup at SS, func | +6.5 ps, `list_dim[1]_reg` into `u_bank3`'s read address (+6.3 in the ECO) | O18, O19 |
| Bank clock slew at TT | 58.9 ps of 60 | MS3 |
| Freeze path kept for the ECO | 70.2 ps flat, 48.2 ps left in the ECO | O18, O19 |
| Bank hold at FF | +1.2 ps | W31 |
| Bank's worst pin slew at SS | 317.9 ps of 320 | W31 |

## Hand-off of release 1.1

`make handoff-g11` writes the grade's hand-off set, the same set as release
1.0's, into `build/handoff/g11/LEVEL/` for `nxu_bank` and `nxu_top`; the
LEF abstracts and Liberty views are committed in `views/g11`. Run MS6 built
every file below from the fresh clone and compared it (record MS6,
section 2.1).

| View | Files | What it is | Found equal in MS6 |
|---|---|---|---|
| LEF abstract | `LEVEL.lef` | Outline, pins and blockages for the parent's placement and routing; pin for pin equal to release 1.0's (O27) | Equal to `views/g11` byte for byte (`rebuilt`, W48 and W49) |
| Liberty | `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` | Timing models, one corner a session; the bank's carries its derates and input slew in its setup and hold tables (specification, section 12.5) | Equal to `views/g11` byte for byte (`rebuilt`, W48 and W49); the top's checked against flat timing on 252 arcs (V16) |
| Netlist | `LEVEL.v` | The routed netlist | Equal byte for byte to the working folder's, built from GB7 and GT6 |
| SDC | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | The sign-off constraints of each mode | Equal byte for byte to the working folder's |
| SPEF | `LEVEL_ss.spef`, with TT and FF linked to it | The extraction of the routed level (one rule set for every corner) | Equal to the working folder's but for the `*DATE` line |
| GDS | `LEVEL.gds` | The layout | Same cells and shapes as the working folder's (`scripts/gds_compare.py`, KLayout's `LayoutDiff`); the file carries the date it was written |

Run MS8 built the whole set again at commit 6ce602f, and
`scripts/compare_builds.sh` found every file of it the same as MS6's, in
the ways the last column gives (record MS8).

## Build and test

The flow needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, SBY with Yices and Z3,
KLayout with its Python module, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command, configured in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, on the ECO revision and on both levels of the 1.1 GHz grade, the
partition's flow through placement, `signoff run --early` at both levels
and the floorplan and scan target checks, in two streams side by side. On a
clean clone of b52fa59, before the grade's checks, it took 18 minutes alone
on the machine (run CI12). With them, on a clean clone of 8fc12de at three
jobs a stream alongside a layout run, it passed 9 of 9 checks in 33
minutes (run CI14; 31 minutes for c71ae06 in CI13); its time alone at the
default seven jobs was not measured. On a newer machine, at three jobs a
stream, it passed in 17 minutes on a clean clone of 3452e2b alongside a
layout run (CI17), and in 18 minutes on 7b049a2 alone (CI18). Since the
corrected bench, CI also runs the grade's mutants and coverage and
`make check-invalid-edges`, and it passed 10 of 10 checks in 27 minutes on
a clean clone of 40ec60e alongside the grade's sign-off runs (CI19). Since
commit 6ce602f it also runs the access-time check's short bench run of the
base, the ECO revision and the grade (`ci-access-bound`), and it passed 11
of 11 checks in 25 minutes on a clean clone of 6ce602f at three jobs a
stream, beside the release runs MS8 and MS9 (CI20). With the three reset
tests, it passed 11 of 11 checks in 57 minutes on a clean clone of b6a2a9c
at three jobs a stream, beside two layout runs (CI21). Other targets are
listed below.

| Target | What it builds or checks |
|---|---|
| `make bank-final`, `make top-final` | A level from synthesis to GDS, with its clock slew check |
| `make bank-views` | The bank's abstract and timing views, one corner a session |
| `make -j3 signoff` | Both levels and both revisions from a clean checkout, the hand-off views, `signoff run` on each configuration and the own checks, independent steps side by side; each step's log and exit status in `build/logs`, and `SIGNOFF_FLAGS=--release` for a release run |
| `make eco-final`, `make checks-eco` | The ECO revision: patched sources, synthesis, the one ECO stage on the base top's final database (`flow/eco.tcl`), finish, and its own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels and revisions in `build/handoff` |
| `make check-views` | The top's Liberty against flat timing of its port paths |
| `make checks CHECK_STAGE=final` | The project's own target checks in `scripts/` |
| `make worst-paths`, `make freeze-path` | Excerpts of each level's worst paths, and of the flat freeze path against its budget |
| `make picture`, `make bank-picture` | The layout pictures in `doc/img`, from the final databases |
| `make formal`, `make formal-eco`, `make formal-g11`, `make model` | SBY proofs of both revisions and the grade, and the Murphi models (outside CI; needs `rumur`) |
| `make g11-final` | Both levels of the 1.1 GHz grade from the grade's sources (`make g11-sources`) to GDS, each with its closing ECO stage |
| `make signoff-g11` | The grade from a clean checkout: both levels, their hand-off views, `signoff run` on both grade configurations, `make checks-g11` and `make check-views-g11`; `make signoff` of release 1.0 is unchanged |
| `make check-invalid-edges`, `make check-invalid-edges-faults` | The ECO's and the grade's `invalid_edges` run at eleven `xclk` periods from 0.5 to 1.2 ns with three seeds, and the fault cases in `tests/cases` that it must catch |
| `make checks-g11`, `make check-views-g11` | The grade's own checks, including the comparison of its LEF abstracts with release 1.0's, and its top Liberty against flat timing |
| `make bank-g11-picture`, `make top-g11-picture` | The grade's layout pictures in `doc/img` |

### Testbench

The base and the partition run `tb/nxu_tb.sv` with its reference model
`tb/nxu_model.sv`. The ECO revision and the 1.1 GHz grade run the same two
files after `eco/eco.mk` has applied every `eco/*.patch` in sorted order to
a copy in `build/eco/src`:

| Order | Patch | What it changes |
|---|---|---|
| 1 | `eco/rtl.patch` | The ECO's RTL (no bench file) |
| 2 | `eco/tb.patch` | The ECO's tests and model terms in `tb/nxu_tb.sv` and `tb/nxu_model.sv` |
| 3 | `eco/tb_crossing.patch` | The placement of the `invalid_edges` requests by the phase of both clocks, in `tb/nxu_tb.sv` (record IE1) |

The grade's `g11/rtl.patch` changes only `rtl/top/nxu_seq.sv` and
`rtl/top/nxu_top.sv`. Since commit b6a2a9c the bench files are the
project's own, and `signoff lock` compares only the limits and the pending
list. Each configuration has five bench runs (`designs/*.json`); the fifth,
`+test=hreset_data_phase,xreset_in_flight,cluster_reset_load,cluster_reset_value_write`,
holds the tests of resets against the crossing and the cluster ports:

| Test | Sweep | Judged |
|---|---|---|
| `hreset_data_phase` | `hrst_n` falls in the first data-phase cycle of a TRIG_LO read or write (second half of the cycle), 16 or 100 ns long, bus IDLE at 0x0C00 or at TRIG_HI with 0xDEADBEEF, 60 `xclk` phases | Later transfers answered within 400 `hclk` cycles, TRIG_HI unchanged, TRIG_LO old or the write's own data |
| `xreset_in_flight` | `xrst_n` falls 8 to 16 ns after the address phase, in 0.25 ns steps, of reads of TRIG_LO, a value word and a gather-list word, and of three accesses that the state refuses | ERROR, or OKAY with the data held before the reset; never OKAY for a refused access |
| `cluster_reset_load` | All four ports load a word every cycle into an `xrst_n` fall at 12 points of the cycle | Every word taken by a handshake read back from the value memory |
| `cluster_reset_value_write` | All four ports load a word every cycle while `xrst_n` falls 5.5 to 9.0 ns after the address phase of an AHB write of a value word in rows 64 to 127, in 0.1 ns steps, the written bank turning with each fall | Every word taken by a handshake read back; the write's word reads its new data after OKAY, its old or new data after ERROR; at least one load word per bank taken at the third edge after the fall while that bank takes the write's request there |

Each of the three fails on the RTL before commit f76d878 in the base, the
ECO revision and the grade, and passes on the mended RTL (record MS10,
section 3). The fall of `hreset_data_phase` is not swept over the first
half of the cycle: there the bench's existing master check, which expects
`ahb_hreadyout` high while `hrst_n` is low, fires on the mended RTL too,
because the slave raises it only at the third `hclk` edge after the fall
(interface, section 2.3). The RTL takes every fall in that cycle at the
same edge, so the design sees the same cases.

`cluster_reset_value_write` fails on the bank RTL before commit 75985cd,
which lost the load word taken at the third edge when the bank took a
value write's request at that edge, in the base, the ECO revision and the
grade, and passes on the RTL of commit 3eadb03 (record MS18). The
bench does not look inside the design, so the test finds the edge at which
a bank takes a value write's request from the one cycle in which that
write holds `ld_rdy` low, in one write to each bank before the sweep, and
counts from the first `xclk` edge after `hclk` edge A + 2 (interface,
section 4.3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `bank/`, shared wrappers in `lib/`, macro models in `models/` |
| `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `eco/` | The ECO revision's RTL and testbench patches (`tb.patch`, and `tb_crossing.patch` on top of it) and its make rules |
| `g11/` | The 1.1 GHz grade's RTL patch, make rules and own checks |
| `views/` | Hand-off abstracts and timing views, compared at each sign-off run |
| `designs/` | Design descriptions for sign-off |
| `formal/`, `model/` | SBY proofs and Murphi protocol models |
| `scripts/`, `tests/` | Own target checks and their fault demonstrations; inputs the project wrote for them in `tests/cases/` |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and sign-off figures |

## Open items

The mended RTL (record MS10): the bank's port skew of 50.1 ps against
50 ps (W61) and its views and figures, the grade top's global routing and
its timing at global route (MS12), the base top's global routing (MS13), the
base and ECO tops' sign-off, the own checks and views checks, and the release runs on a
fresh clone, as the status section gives. The grade bank's sign-off run
W60 ran the bench before the three reset tests; those ran on the RTL in
all five configurations (B4) and run in CI.

Release 1.1 is made. These items stay open at release 1.1, each with its
figure and the run that gave it; the one on helper code was closed after
it, as its entry says:

* The top's clock slew: 57.9 ps at TT against the limit of 60 ps, at
  `clkbuf_branch_25/A` (own check in MS6, O27). The closing ECO's
  clock-buffer step drives its new buffer from the net above the slow
  pin's, which on a trunk's branch buffer put 114.9 ps on that net (GT4);
  the grade top's bound was raised to 58 ps to leave that pin as it is.
* View-level hold into `u_bank3`'s `clu_ul_rdy`: the path from
  `clu3_ul_rdy` keeps +3.7 ps at FF at sign-off through the bank's views
  (W49) and +6.6 ps flat (O27), where the grade keeps 5 ps on paths into
  the partitions. Flat timing holds it; the views read it 2.9 ps worse. The
  bank's closing ECO sped up that input (GB7) and the top's found too
  little setup for a delay cell (record G3).
* The two-corner port reference: the flow's reference for the port budgets
  sits up to 29 ps from the SS mean of the port registers' clock arrivals.
  The closing ECO corrects it only for setup from the inputs, where the
  offset flatters them, not for paths to the outputs nor for hold at FF
  (record G3). Sign-off's port skew passes at 28.2 ps against 45.5 ps
  (W49).
* Port skew is not measured in the tree stage. The top's tree does not
  balance the four copies of the cluster enable with the strip's port
  registers (63 ps early at SS in GT5); the closing ECO's port skew step
  delays their clock pins by BUFx2 cells (GT6), and only then does sign-off
  read 28.2 ps against 45.5 ps (W49).
* Helper code shared by copy: closed after release 1.1. The helper
  procedures and the routing retries of `flow/fix.tcl` and `flow/eco.tcl`
  are one file, `flow/edit.tcl`, since commit 9aa31ed, and MS8 and MS9
  rebuilt both releases unchanged with it (record MS8). The two stages'
  hold-chain rules stay apart, because they differ (four times the chain's
  delay in setup kept by the fix stage, twice by the ECO stage); merging
  them would change the layouts.
* Partial DRC window coverage: sign-off's DRC checks a sample of each
  die's 10 um windows (36 of the bank's 144 and 141 of the top's 703 at
  the default seed, W48 and W49). With further seeds on MS6's layouts no
  marker was found on 95 of the grade bank's windows (66%, seeds up to 12)
  and 645 of the grade top's (92%, seeds up to 21); the other 49 and 58
  windows are unchecked, and the draw now returns to checked windows
  (DRC5, record DRC2). On release 1.0's layouts as MS9 rebuilt them, 90 of
  the bank's 144 windows, 526 of the base top's 703 and 516 of the ECO
  top's 703 were checked with no marker (DRC6, seeds up to 12).
* The corrected bench places the ABORT and the VALID clear by the clock
  periods that it measures, and has been run from 0.40 to 2.5 ns (IE1). A
  placement clear of the clock edges by 50 ps is found within 2,500 `xclk`
  edges at any period, but a bench period far outside that range could
  still put the words outside the schedule, which the bench reports as a
  `bench:` failure.

Release 1.0:

* The banks' views leave out the SDC's derates of the bank's inside and
  the slew that the top's wire brings to each input, so the top's own flow and its sign-off run see paths
  into the banks up to 43 ps better than flat timing does (record MS2).
  The release closes the flat timing by the fix stage's two clock gates and
  by the ECO's two SLVT inverters, both found by reading flat paths (record
  MS3); a next base revision should carry those terms into the views, so
  that the flow repairs against them.
* The bank's timing views were written with the SDC's 5 fF on every output
  and a BUFx2 at every input. `make check-views` allows for both arc by arc
  (V1), and for 2.0 ps more on arcs through a bank pin, where the views lump
  the pin and leave out the bank's port-net wire. Writing the bank's views
  without them would move the top, so it waits for the next base revision.
* The access-time check runs the bench through `signoff run --only bench`
  with a probe bound into the register block, because the bench itself may
  not reach inside the design. Every bench run is checked in
  `make checks` and `make checks-eco` (O18, O19). Since commit 6ce602f CI
  runs the short run of each revision, the base, the ECO and the grade
  (`ci-access-bound`, CI20), and not the longer ones.
* The ECO stage mends slew on the nets it changed only by moving their
  drivers to SLVT in place; a net still over 300 ps at SS after that stops
  the stage, since a stronger drive would need a new route. The margins of
  the ECO are thin: setup +4.8 ps at SS at sign-off (W33) and +6.3 ps flat
  (O19), hold +4.1 ps at FF.
