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

The picture shows the routed base top of the mended RTL (layout T19, run
MS29) with the routed bank (R6) drawn into
each of its four places along the south edge: value macros (orange), list
macros (brown), gather crossbar (green), scatter crossbar (purple), cluster
port (yellow), configuration port (pink) and clock gates (red). The top's
strip along the north edge holds the eight address lists (orange), flip-flops
(blue) and clock gates (red). It is made by `make picture` from the final
databases of both levels; drawn from MS29's, it equals byte for byte the
picture of the earlier layout T17.

## Status

**Mended RTL: release 1.0 signed off, the grade not.** The RTL of commit 3eadb03 mends four
faults of the reset and crossing logic that the base, the ECO revision and
the grade share (specification, sections 6.1 and 6.2): an `hrst_n` fall in
the first data-phase cycle of a transfer could hang the AHB slave or make
the `xclk` side perform an access that no master made; a transfer in flight
when `xrst_n` fell could end OKAY with wrong data, or OKAY for an access
that was refused; and a cluster load word taken at the third `xclk` edge
after `xrst_n` fell was lost, alone or beside an AHB value write to the
same bank. Each of the bench tests `hreset_data_phase`, `xreset_in_flight`,
`cluster_reset_load` and `cluster_reset_value_write` fails on the RTL before
its mend and passes on the mended RTL in the base, the ECO revision and the
grade (section Testbench).

Release 1.0 of the mended RTL is signed off at commit 8f75944, whose
bench adds the sweep of STEPS (section Testbench): the release command
`make -j3 signoff` ran whole on a fresh clone of that commit (run MS33,
record MS33) and gave SIGNOFF PASS at all three levels, `rebuilt` and
`record` included, and every own check and views check passed. The
1.1 GHz grade of the mended RTL is not signed off: its release command ran
whole on a fresh clone of the same commit (run MS35) and both grade levels
gave SIGNOFF PASS, but its own flat check of the paths into the banks
fails. Later commits change only records and documents. Figures of the
current commit come from those two runs:

| Level | Layout, run | Sign-off | Setup at SS, hold at FF |
|---|---|---|---|
| `nxu_bank` | R6, rebuilt byte for byte by MS33 (and MS27, MS29, MS32) | SIGNOFF PASS, 30 checks, `rebuilt` and `record` included (W102) | +13.0 ps, +7.3 ps |
| `nxu_top` | T19, rebuilt byte for byte by MS33 (and MS32) | SIGNOFF PASS, 31 checks, `rebuilt`, `levels` and `record` included (W103) | +11.1 ps, +5.2 ps |
| `nxu_top_eco` | E20, the ECO stage of MS33 on T19, 129 cells added | SIGNOFF PASS, 32 checks, `rebuilt`, `levels`, `record`, `equiv` and `frozen` included (W104) | +7.1 ps, +5.5 ps |
| Own checks and views checks, release 1.0 | T19 and E20 | every check passes (O42, V31) | flat +9.2 ps (base) and +7.1 ps (ECO) at SS, +5.2 and +5.5 ps at FF |
| `nxu_bank_g11` | GB8, rebuilt byte for byte by MS35 | SIGNOFF PASS, 30 checks, `rebuilt` and `record` included (W105) | +5.9 ps, +11.7 ps |
| `nxu_top_g11` | GT8, rebuilt byte for byte by MS35 | SIGNOFF PASS, 31 checks, `rebuilt`, `levels` and `record` included (W106) | +5.7 ps, +5.1 ps |
| Own checks, the grade | GB8 and GT8 | **flat setup into the banks fails** (O43); every other own check and the views check (V32) pass | +2.9 ps flat at SS into the banks, of 5 ps |

Not met, so the grade is not signed off: the flat setup into its banks is
+2.9 ps at SS (O43, `make checks-g11`), from `clu0_ul_rdy` to
`u_bank0/clu_read_row[4]_reg`, under the 5 ps that the grade keeps on
paths into its partitions. Three attempts missed it (record MS27, section
3): the grade top's input timing against sign-off's reference (run MS21),
the bank's cluster inputs held 45 ps (MS23: +9.6 ps, but flat hold at FF
4.4 ps and a grade top whose port skew failed), and 42 ps in up to three
rounds with 12 ps of hold behind the cluster inputs (MS28: 0.9 ps on a
cluster data path, flat hold 2.0 ps, and a grade top that failed hold by
0.4 ps and port skew). `signoff/pending` lists the item.

Release 1.0 rebuilds only when the base top's placement repeats: the
placer's mirroring step of this OpenROAD build is not deterministic on the
base top. Six fresh release runs (MS27, MS29, MS31 to MS34) gave three
placements that differ in the orientation of one to three flip-flops; MS32
and MS33 repeated MS29's, whose views the commit holds, and MS31 and MS34
were stopped once their placement differed (records MS27, section 4, and
MS33, section 4).

The last layouts of the grade whose release command passed whole are those
of release 1.1 (commit dd76aa7), built from the RTL before the mends, which
carry the four faults above.

**Releases 1.0 and 1.1, before the mends.** Release 1.0 is commit f8fc6bb
(run MS4, record MS4) and release 1.1, the 1.1 GHz grade, commit dd76aa7
(run MS6, record MS6). Each gave SIGNOFF PASS at every level with
`--release`, and every own check and views check passed; runs MS8 and MS9
rebuilt both unchanged at commit 6ce602f (record MS8). Their layouts were
built from the RTL before the mends and carry the four faults above.

![Routed grade top](doc/img/top_g11_routed.png)

The routed grade top GT8, as the release run MS25 built it again, with the
routed grade bank GB8 drawn into its four places, in the colours of the
picture above; drawn by the commands of `make top-g11-picture` from MS25's
final databases.

**How the layouts close.** The banks clock their value macros some 100 ps
before their flip-flops, to which the top's tree is balanced, and their
views leave out the derates of the bank's inside and the slew at each pin,
so the top's flow keeps more setup and hold uncertainty at the banks' clock
pins than sign-off does. The top's fix stage (`flow/fix.tcl`, settings in
`flow/nxu_top.fix.tcl`) joins three clock pins higher in their trees: the
configuration write-data and address capture gates, one buffer each, and
the reset's retime register, three buffers, whose paths into the banks'
`xrst_n` pins the routed top could not otherwise meet, in the ECO revision
least of all (records MS22 and MS27). It
then puts delay cells where hold falls short. The base top holds every
register path into the banks' `frz` pins 70 ps inside the period, for the
ECO's OR stage. The ECO stage (`flow/eco.tcl`) adds the ECO's cells to the
routed base top, replaces ten buffers by the OR gates of the new read
terms, and moves to SLVT, in place, the base drivers whose nets the freeze
path taps. The grade bank's and grade top's fix stages time the inputs
against sign-off's SS reference, and the grade top's delays the clock pins
of port registers that run more than 35 ps ahead of the mean.

The table gives the targets against the measured results of the mended
RTL. Each figure names the run that made it; the runs are listed in
`runs/runs.rst` with the commit each ran on (record MS27). The base's and
the ECO's are those of layouts R6, T19 and E20 in the release run MS33
(sign-off W102 to W104, own checks O42, views checks V31); the grade's
those of GB8 and GT8 in the release run MS35 (W105, W106, O43, V32). The
formal proofs ran on the RTL of commit 3eadb03 (F5).

| Target | Limit | Base | Run | ECO | Run | 1.1 GHz grade | Run |
|---|---|---|---|---|---|---|---|
| Throughput, tx and rx | 64 bits per cycle each | 64.00 and 64.00 | W103 | 64.00 and 64.00 | W104 | 64.00 and 64.00 | W106 |
| Testbench runs, top | all pass | every run, RTL and both netlists, reset tests included | W103 | every run, RTL and both netlists | W104 | every run, RTL and both netlists | W106 |
| Mutants, top: all and control | 85% and 70% | 90% and 95% | W103 | 93.3% and 95% | W104 | 93.3% and 95% | W106 |
| Mutants, bank: all and control | 85% and 70% | 100% and 95% | W102 | bank unchanged | W102 | 100% and 95% | W105 |
| Coverage, top: lines and branches | 90% | 100% and 98.8% | W103 | 100% and 100% | W104 | 100% and 100% | W106 |
| Access time of every `xclk` access | 7 cycles | at most 6 in every bench run | O42 | at most 6 in every bench run | O42 | passed at the bound of 7 cycles | O43 |
| Formal: bank holds under `frz`, freeze flags | proved | bank hold proved (abc pdr), freeze flags proved (k-induction) | F5 | freeze flags with the new term proved | F5 | freeze flags with the folded term proved | F5 |
| Cells placed, all levels | about 96,000 | 97,786 (12,810 top, 4 x 21,244 bank) | MS33 | 97,905 (12,929 top) | MS33 | 107,059 (14,951 top, 4 x 23,027 bank) | O43 |
| ECO cells added or moved, top | 150 | | | 129 added, 0 moved (10 buffers replaced; 1 base driver in SLVT, in place) | W104 | not applicable |  |
| Partition utilization at start | 48% | 48.0% | O1 | unchanged | | 48.0% | GB8 |
| Die outline | about 2:1, goals 67,200 and 13,700 um2 | 362.8 x 185.0 um, 67,105 and 13,625 um2 | W102, W103 | unchanged, frozen | W104 | both LEFs equal to 1.0's (292 and 1,208 pins); goals met | O43, W106 |
| Setup and hold, bank, SS and FF | 0 ps | +13.0 ps and +7.3 ps | W102 | bank unchanged | W102 | +5.9 ps and +11.7 ps, both modes | W105 |
| Setup and hold, top, SS and FF, both modes | 0 ps | +11.1 ps and +5.2 ps | W103 | +7.1 ps and +5.5 ps | W104 | +5.7 ps and +5.1 ps | W106 |
| Flat setup and hold across the levels, func | 0 ps; the grade keeps 5 ps into the banks | +9.2 ps at SS, +5.2 ps at FF | O42 | +7.1 ps at SS, +5.5 ps at FF | O42 | **+2.9 ps at SS into the banks**, under 5 ps; +6.9 ps at FF into the banks | O43 |
| Freeze path slack into the banks, flat at SS | 40 ps kept for the ECO; 0 ps in the ECO | +108.3 ps | O42 | +82.2 ps | O42 | +32.8 ps | O43 |
| Port skew at SS, top | 5% of the period | 30.2 ps of 50 | W103 | 28.7 ps of 50 | W104 | 45.0 ps of 45.5 | W106 |
| Clock slew at TT, clock-slew stage | 60 ps | bank 51.6 ps, top 53.6 ps | MS33 | top 53.6 ps | MS33 | bank 45.1 ps, top 53.5 ps | MS35 |
| Router markers | 0 | bank 0, top 0 | W102, W103 | top 0 | W104 | bank 0, top 0 | W105, W106 |
| DRC and LVS | clean | both clean; DRC on a sample of each die's 10 um windows (36 of the bank's 144, 141 of the top's 703) | W102, W103 | clean, on the same sampling | W104 | both clean, on the same sampling | W105, W106 |
| Static IR drop, bank and top share | 1.5% each | bank 0.69%, top 1.13% | W102, W103 | top 1.13% | W104 | bank 0.76%, top 1.21% | W105, W106 |
| Power on the workload | upper estimate 230 mW | bank 42.3 mW, top with banks 197.5 mW | W102, W103 | 197.5 mW with banks | W104 | bank 45.1 mW, top with banks 211.0 mW | W105, W106 |
| SLVT share | 25% per level | bank 1.18%, top 4.43% | O42 | top 4.50% | O42 | bank 8.66%, top 5.18% | O43 |
| Scan chains, routed netlists | flushed, at most 400 flops | 4 and 24 chains pass, longest 191 and 287 | O42 | 24 chains pass, longest 297 | O42 | 4 and 24 chains pass, longest 191 and 292 | O43 |
| Four-state run after reset | no unknown control output | none unknown, RTL and routed netlists | O42 | none unknown, RTL and routed netlist | O42 | none unknown, RTL and routed netlists | O43 |
| Top Liberty against flat timing of its port paths | within each arc's terms | 236 arcs at SS, TT and FF | V31 | 252 arcs at SS, TT and FF | V31 | 252 arcs at SS, TT and FF | V32 |
| Whole sign-off run, release | SIGNOFF PASS | bank PASS, 30 checks; top PASS, 31 checks; `--release` | W102, W103 | PASS, 32 checks, `--release` | W104 | bank PASS, 30 checks; top PASS, 31 checks; `--release` | W105, W106 |

Figures that depend on the macros rest on their typical-only views and are
estimates.

### Margins to watch through the ECO

A block owner watches these thin margins of the mended base, each from its
run.

| Margin | Figure | Run |
|---|---|---|
| Flat setup at SS, func | +9.2 ps (+7.1 in the ECO); the reset's path from the retime register through `u_bank1/xrst_n` into a value macro's write data +22.9 ps (+14.2 in the ECO), by a query on MS29's flat timing | O42, MS29 |
| Flat hold at FF, func | +5.2 ps (+5.5 in the ECO) | O42 |
| Top hold at FF | +5.2 ps (+5.5 in the ECO) | W103, W104 |
| Top port skew | 30.2 ps of 50 (28.7 in the ECO) | W103, W104 |
| Bank hold at FF | +7.3 ps | W102 |
| Bank clock slew at TT | 51.6 ps of 60 | MS33 |
| Freeze path kept for the ECO | 108.3 ps flat, 82.2 ps left in the ECO | O42 |

## Hand-off of the grade

`make handoff-g11` writes the grade's hand-off set, the same set as release
1.0's, into `build/handoff/g11/LEVEL/` for `nxu_bank` and `nxu_top`; the
LEF abstracts and Liberty views are committed in `views/g11`. Those of the
mended RTL are the views of layouts GB8 and GT8, which the release runs
MS25, MS30 and MS35 built again from fresh clones (records MS22, MS27 and
MS33). The grade top's port skew passes by 0.4 ps (45.0 ps of 45.5 ps at
SS, W106).

| View | Files | What it is | In MS35 |
|---|---|---|---|
| LEF abstract | `LEVEL.lef` | Outline, pins and blockages for the parent's placement and routing; pin for pin equal to release 1.0's (O43) | Both equal to `views/g11` byte for byte (`rebuilt`, W105 and W106) |
| Liberty | `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` | Timing models, one corner a session; the bank's carries its derates and input slew in its setup and hold tables (specification, section 12.5) | Both equal to `views/g11` byte for byte (`rebuilt`, W105 and W106); the top's checked against flat timing (V32) |
| Netlist | `LEVEL.v` | The routed netlist | Built; not compared with another build |
| SDC | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | The sign-off constraints of each mode | Built; not compared with another build |
| SPEF | `LEVEL_ss.spef`, with TT and FF linked to it | The extraction of the routed level (one rule set for every corner) | Built; not compared with another build |
| GDS | `LEVEL.gds` | The layout | Built; not compared with another build |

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
at three jobs a stream, beside two layout runs (CI21). On a clean clone of
80c2465 with an empty environment it passed 11 of 11 checks in 17 minutes
alone on the machine (CI27). Since commit 8f75944 it also runs the bench's
fault cases (`ci-bench-faults`), and it passed 12 of 12 checks in 53
minutes on a clean clone of 8f75944 with an empty environment, at nice 19
beside three release runs (CI28); its time alone was not measured. Other
targets are listed below.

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
| `make check-bench-faults` | The fault cases in `tests/cases/bench_*.patch`, each applied to the RTL of the base, the ECO revision and the grade, which the bench must catch |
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

Each of the first three fails on the RTL before commit f76d878 in the base, the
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

The `access` test writes each of the four fields of STEPS at all 128
values of its seven bits, with the field's unused eighth bit and the other
three fields (0 to 64) at random, and reads STEPS after each write: a write
with any field above 64 must end in ERROR and leave STEPS as it was
(interface, section 3.2), and any other is taken. The model judges both.

`make check-bench-faults` applies each fault case `tests/cases/bench_*.patch`
to a copy of the RTL of the base, the ECO revision and the grade, builds
the bench through `signoff run --only bench` and passes only when the bench
builds and some run ends in `BENCH FAIL`; CI runs it (`ci-bench-faults`).
That every run passes without the fault is sign-off's own bench check. The
two cases are one-line faults of the bound on STEPS in
`rtl/top/nxu_csr.sv`, fields 0 and 1 each judged by bit 5 in the place of
bit 6. Both passed every run of the bench before commit 8f75944, which
wrote a count above 64 only into fields 2 and 3, and the check then
failed; since that commit the `access` run catches both in all three
revisions (record MS33).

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

The mended RTL (records MS27 and MS33):

* The grade's flat setup into its banks, +2.9 ps of 5 ps at SS (O43, as
  O40), so
  the grade is not signed off. Three attempts missed it (record MS27,
  section 3). The cluster inputs feed long paths (read rows, write data)
  and short ones (the load and unload pointers) inside the bank, and the
  top reaches each bank's pins over wires that change with each grade
  layout: speeding the bank's long paths moved the shortfall to flat hold
  on the short ones, and the grade top's tree, which follows the bank's
  views, then failed port skew. A next attempt would time these port paths
  flat in the grade top's own flow.
* The base top's placement is not repeatable: the placer's mirroring step
  (`optimize_mirroring` in `flow/place.tcl`) gave three different
  orientations of one to three flip-flops in six fresh runs on the same
  inputs (MS27, MS29, MS31 to MS34), so a release run rebuilds the
  committed views only when its placement repeats MS29's, as three of the
  six did. The bank's and the grade's
  placements repeated in every run. OpenROAD's issue tracker holds a
  merged change titled "dpl: make optimize_mirroring deterministic"; the
  build on this machine (26Q2) does not behave so on the base top. Dropping the step at the top, or a build with that change,
  needs a new layout of the base top and the ECO.
* The grade top's port skew passes by 0.4 ps (W98, W106), and each grade
  top built on other grade bank views failed it (W83, W93).
* The top's bench runs take more than the 40 s in all that sign-off asks
  for, which makes gate-level simulation and mutants slower. Timed one
  after the other alone on the machine, they took 50.2 s at 8f75944 and
  49.9 s at 68a364b, before the sweep of STEPS (the `access` run 6.8 s
  against 3.6 s; it ends at 49 us of simulated time instead of 27 us);
  the runs of 68a364b had taken 35.9 s alone earlier the same day (BF1),
  so the machine's speed moves these figures by more than the sweep does
  (record MS33, section 5).

These items were found on the layouts of release 1.1, before the mends,
each with its figure and the run that gave it; the mended layouts have
not been measured for them again unless an entry says so:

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

On the layouts of release 1.0, before the mends:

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
