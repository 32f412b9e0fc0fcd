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

![Placed top level](doc/img/top_placed.png)

The picture shows the placed top (run P6 below): the four banks in a row
along the south edge, and the top's strip along the north edge with the eight
address lists (orange), flip-flops (blue) and clock gates (red). It is made
by `make picture` from the placed database.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size from committed files. The partition has been routed once with no
router marker (run R1), and misses setup at SS by 103.5 ps after extraction,
on the scatter-list paths. The top is in detailed routing. Its whole sign-off
run (W1) passed 25 checks, DRC and LVS among them, and failed slack,
electrical and record. The top has no whole sign-off run yet, and RTL is not
frozen.

The table below gives the targets against the measured results. P7 and B2 come
from `make ci` on a clean clone of commit e03918f. P8 is `make top-place
BANK_VIEW_SOURCE=placed` on the tree committed as 3dad1ae, since `make
top-place` alone now waits for the routed bank. Each figure
names the run that made it, and every run is recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, tx and rx | 64 bits per cycle each | 64.00 and 64.00 | B2, `+test=workload` |
| Testbench runs on RTL, both levels | all pass | 9 of 9 at each level | B2 |
| Mutants, bank: all and control | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | B2 |
| Mutants, top: all and control | 85% and 70% | 80% (24 of 30) and 90% (18 of 20), open | B2 |
| Formal: bank holds under `frz`, freeze flags | proved | both proved (abc pdr, k-induction) | F1 |
| Protocol models (link, crossing) | no error | no error after the specification changes | D1 |
| Cells at first synthesis, bank | about 21,000 | 20,925 | P7 |
| Cells at first synthesis, top's own | about 12,000 | 6,389 | P6 |
| Partition utilization at start | 48% | 48.0% | P7 |
| Placed setup WNS at SS, bank | at least -50 ps | -24.5 ps | P7 |
| Placed setup WNS at SS, top | at least -50 ps | +3.9 ps | P8 |
| Flat setup and hold at SS, placed estimate | at least 0 ps | +132.5 ps and +11.7 ps | S1 |
| Freeze path slack into the banks, placed estimate | at least 40 ps | +408.4 ps | S1 |
| SLVT share per level | at most 25% | 0.2% top, 0.3% bank | P7, P8 |
| Die outline | about 2:1 | 362 x 185 um (1.96) | P8 |
| Setup and hold after routing, bank, extracted | at least 0 ps | -103.5 ps and -3.7 ps | R1 |
| Clock slew at TT, bank | at most 60 ps | 45.4 ps | R1 |
| Router markers, bank | 0 | 0 | R1 |
| Whole sign-off run, bank | SIGNOFF PASS | FAIL: 25 checks pass, slack, electrical and record fail | W1 |
| Power and static IR drop, bank | 1.5% | 42.2 mW, 0.77% (5.4 mV) | W1 |
| Coverage, bank | 90% lines and branches | 100% and 97.9% | W1 |
| Whole sign-off run, top | SIGNOFF PASS | not run | |

Flat timing S1 is an estimate on placed netlists with ideal clocks and no
parasitics, and it is not a sign-off figure. Figures that depend on the
macros rest on their typical-only views and are estimates.

## Build and test

The flow needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, SBY with Yices and Z3,
KLayout with its Python module, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command, configured in `signoff/`.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
partition's flow through placement, `signoff run --early` at both levels and
the floorplan and scan target checks. Other targets are listed below.

| Target | What it builds or checks |
|---|---|
| `make bank-place`, `make top-place` | A level through synthesis, floorplan and placement |
| `make formal` | The SBY proofs in `formal/` |
| `make model` | The Murphi models in `model/` (outside CI; needs the `rumur` package) |
| `make checks` | The project's own target checks in `scripts/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `bank/`, shared wrappers in `lib/`, macro models in `models/` |
| `tb/` | Reference model and self-checking top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions for sign-off |
| `formal/`, `model/` | SBY proofs and Murphi protocol models |
| `scripts/`, `tests/` | Own target checks and their fault demonstrations |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |

## Open items

* At the top, mutants reach 80% of the 30 drawn over all modules against
  85%, listed in `signoff/pending`. The
  survivors are single mux inputs of the gather crossbar, a list-write bit
  that four read-modify-writes of one entry invert back, a reset of a
  configuration flag, and a receive-list enable.
* The partition's cluster handshake outputs still depend on its reset pin
  within the cycle, which costs 24.5 ps of setup at placement (P5 and C1).
  A registered copy of the reset inside the bank was tried and failed the
  `reset_phases` run, because the port then stayed ready for one cycle of
  reset; the budget split between the levels is the next candidate.
* The clock tree, routing, GDS and sign-off of both levels, and the ECO.
