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
has 32 SRAM macros (16 value, 8 list and 8 address-list macros).

![Routed top level](doc/img/top_placed.png)

The picture shows the routed top of run MS1 with the routed bank drawn into
each of its four places along the south edge: value macros (orange), list
macros (brown), gather crossbar (green), scatter crossbar (purple), cluster
port (yellow), configuration port (pink) and clock gates (red). The top's
strip along the north edge holds the eight address lists (orange), flip-flops
(blue) and clock gates (red). It is made by `make picture` from the final
databases of both levels.

## Status

**Base revision: signed off**, with one own check open. Run MS1 rebuilt both
levels from a fresh clone of commit 14b9933 with the one command `make
signoff` (eight threads, 2 h 55 min, no stage run by hand): SIGNOFF PASS for
the partition (W11, 29 checks) and for the top (W12, 30 checks), both within
their outline goals, and every own check passed (O3). Its layouts R5 and T11
are byte-identical to R4 and T10. RTL is frozen at commit a8a1b85 (the
specification, section 11).

After MS1 the flat timing check was found to time 1154 nets that cross a
bank boundary without their wire, and shift mode without the gated
registers. Corrected (O4), it reads setup -12.7 ps at SS on ten value-macro
inputs of `u_bank3`, which stands in `signoff/pending` (record MS1). The gap
between flat timing and the top's timing through the banks' views was then
measured on every bank input: 6 to 43 ps on the inputs with less than 60 ps
of flat slack, because the views leave out the SDC's derates of the bank's
inside and the slew that the top's wire brings to the bank's input buffer.
Two trial tops tried to close it from the top's side (record MS2): T13,
with 50 ps more setup uncertainty at the banks' clock pins through the whole
flow, met flat timing on the flow's own extraction (O6) but failed
sign-off on port skew (74.0 ps against 50 ps, run W19); T14, sizing T11's
paths into the banks in a fix stage, read -16.7 ps flat. The base therefore stays at T11, and the fix is left to
the banks' views (see Open items).

**ECO revision: SIGNOFF PASS at its level (run W18), one own check open.**
The patch (`eco/`), its specification and review, testbench, mutants and
freeze proof are done. The ECO stage adds 129 cells to the routed base top,
moves none and replaces ten buffers by the OR gates of the new read terms.
`make eco-final` now builds the ECO layout from the base database alone
(layout E10, eight threads), and its DEF and netlist are byte-identical to
those of E8, which the ECO scripts made by hand and which passed the whole
sign-off run W18 (32 checks). The ECO's own checks pass but flat setup at
SS (-16.2 ps, the base's miss). The ECO top's LEF and Liberty are kept in
`views/eco`.

Run S1 ran the new `make -j3 signoff` on the tree of commit 988616f, in a
clone whose build folder already held MS1's layouts, so that every layout
stage found its inputs unchanged (64 minutes): SIGNOFF PASS for the bank
(W20, 30 checks), the base top (W21, 31 checks) and the ECO top built by
make (W22, 32 checks), with the figures of W11, W12 and W18; `make
check-views` passed on the views of both revisions (V2, V3: 236 and 252
arcs at SS, TT and FF); every own check passed but flat setup at SS, so
`make` exited 2. One `make signoff` from a clean checkout with the ECO, and
release 1.0, have not run.

The table gives the targets against the measured results. Each figure names
the run that made it; the runs are listed in `runs/runs.rst`.

| Target | Limit | Base | Run | ECO | Run |
|---|---|---|---|---|---|
| Throughput, tx and rx | 64 bits per cycle each | 64.00 and 64.00 | W12 | 64.00 and 64.00 | B3 |
| Testbench runs, top | all pass | 4 of 4 runs, RTL and both netlists | W12 | 9 of 9 runs, RTL and both netlists | W14 |
| Mutants, top: all and control | 85% and 70% | 90% and 95% | W12 | 93.3% and 95% | W14 |
| Mutants, bank: all and control | 85% and 70% | 100% and 90% | W11 | bank unchanged | W11 |
| Coverage, top: lines and branches | 90% | 100% and 98.8% | W12 | 100% and 100% | M2, W14 |
| Access time of every `xclk` access | 7 cycles | at most 6 in every bench run | O3 | not run | |
| Formal: bank holds under `frz`, freeze flags | proved | both proved | F1 | freeze flags with the new term | F2 |
| Cells placed, all levels | about 96,000 | 99,617 (13,205 top, 4 x 21,603 bank) | W12 | 99,736 (13,324 top) | W14 |
| ECO cells added or moved, top | 150 | | | 129 added, 0 moved (10 buffers replaced) | W14 |
| Partition utilization at start | 48% | 48.0% | O1 | unchanged | |
| Die outline | about 2:1, goals 67,200 and 13,700 um2 | 362.8 x 185.0 um, 67,105 and 13,625 um2 | W11, W12 | unchanged, frozen | W14 |
| Setup and hold, bank, SS and FF | 0 ps | +11.8 ps and +1.2 ps | W11 | bank unchanged | W11 |
| Setup and hold, top, SS and FF, both modes | 0 ps | +12.2 ps and +2.1 ps | W12 | +7.5 ps and +3.3 ps | W14 |
| Flat setup and hold across the levels, func | 0 ps | -12.7 ps at SS, +1.8 ps at FF | O4 | -16.2 ps at SS, +3.0 ps at FF | O5 |
| Freeze path slack into the banks, flat at SS | 40 ps kept for the ECO; 0 ps in the ECO | +70.3 ps | O4 | +49.4 ps | O5 |
| Port skew at SS, top | 50 ps | 46.6 ps | W12 | 47.3 ps | W14 |
| Clock slew at TT, own check | 60 ps | bank 58.9 ps, top 53.3 ps | O3 | top 53.3 ps, every new flop included | E8 |
| Router markers | 0 | bank 0, top 0 | W11, W12 | top 0 | W14 |
| DRC and LVS | clean | both clean | W11, W12 | clean | W14 |
| Static IR drop, bank and top share | 1.5% each | bank 0.69%, top 1.13% | W11, W12 | top 1.13%, 1.86% in all | W14, O5 |
| Power on the workload | upper estimate 230 mW | bank 42.3 mW, top with banks 197.5 mW | W11, W12 | 197.5 mW with banks | W14 |
| SLVT share | 25% per level | bank 1.15%, top 2.84% | O3 | top 2.90% | O5 |
| Busiest cut of the top's strip | counted | 809 nets at x = 178 um | T10 | not counted | |
| Scan chains, routed netlists | flushed, at most 400 flops | 4 and 24 chains pass, longest 191 and 286 | O3 | 24 chains pass, longest 301 | O5 |
| Four-state run after reset | no unknown control output | none unknown, RTL and routed netlists | O3 | none unknown, RTL and routed netlist | O5 |
| Top Liberty against flat timing of its port paths | within each arc's terms | 236 arcs at SS, TT and FF | V1, V2 | 252 arcs at SS, TT and FF | V3 |
| Whole sign-off run | SIGNOFF PASS | both SIGNOFF PASS | W11, W12, W20, W21 | SIGNOFF PASS, 32 checks, layout built by make | W18, W22 |

Figures that depend on the macros rest on their typical-only views and are
estimates.

### Margins to watch through the ECO

A block owner watches these thin margins of the base, each from its run.

| Margin | Figure | Run |
|---|---|---|
| Top port skew | 46.6 ps of 50 | W12 |
| Flat hold at FF, func | +1.8 ps (+0.6 ps before the boundary nets were joined) | O4, O3 |
| Bank clock slew at TT | 58.9 ps of 60 | O3 |
| Freeze path kept for the ECO | 70.3 ps flat (77.2 ps before the join) | O4, O3 |
| Flat setup at SS, func | -12.7 ps, open | O4 |

## Build and test

The flow needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, SBY with Yices and Z3,
KLayout with its Python module, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command, configured in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels and on the ECO revision, the partition's flow through placement,
`signoff run --early` at both levels and the floorplan and scan target
checks, in two streams side by side. On a clean clone of 988616f it took 20
minutes (run CI9, partly alongside run S1; 15 minutes alone in CI8). Other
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
| `make formal`, `make formal-eco`, `make model` | SBY proofs of both revisions, and the Murphi models (outside CI; needs `rumur`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `bank/`, shared wrappers in `lib/`, macro models in `models/` |
| `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `eco/` | The ECO revision's RTL and testbench patches and its make rules |
| `views/` | Hand-off abstracts and timing views, compared at each sign-off run |
| `designs/` | Design descriptions for sign-off |
| `formal/`, `model/` | SBY proofs and Murphi protocol models |
| `scripts/`, `tests/` | Own target checks and their fault demonstrations |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and sign-off figures |

## Open items

* Flat setup at SS: -12.7 ps into `u_bank3`'s value macros on the base
  (O4) and -16.2 ps on the ECO layout (O5), both in `signoff/pending`. The
  banks' views leave out the SDC's derates of the bank's inside and the slew
  that the top brings to each input, worth 6 to 43 ps on the inputs near
  the miss (record MS2). Closing it from the top's side failed twice: more
  uncertainty at the banks' clock pins through the whole flow moved the
  port registers' clocks apart (port skew 74.0 ps, W19), and sizing T11's
  paths against the views made the miss worse (-16.7 ps, T14). The next
  step is in the views: setup and hold values per pin that carry the bank's
  derated inside and the top's slew, measured in the view session, then a
  new top and the ECO on it.
* One `make signoff` from a clean checkout with the ECO, and release 1.0,
  have not run. Release needs the flat miss closed first, since nothing may
  be open.
* The fix stage (`flow/fix.tcl`) is in the flow for a level that names its
  settings in `flow/LEVEL.fix.tcl`; no level does, since on T11 it made
  flat setup worse. It was used for layouts T13 and T14 only. It repeats
  helper procedures and the delay-chain logic of `flow/eco.tcl`, which
  should move to one shared file; `flow/eco.tcl` was not refactored, so that
  the ECO layout stays byte-identical to E8.
* The bank's timing views were written with the SDC's 5 fF on every output
  and a BUFx2 at every input. `make check-views` allows for both arc by arc
  (V1), and for 2.0 ps more on arcs through a bank pin, where the views lump
  the pin and leave out the bank's port-net wire. Writing the bank's views
  without them would move the top, so it waits for the next base revision.
* The access-time check runs the bench through `signoff run --only bench`
  with a probe bound into the register block, because the bench itself may
  not reach inside the design. It is not part of CI, and was not run on the
  ECO revision.
