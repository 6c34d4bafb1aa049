# Breezeway-ACS

Breezeway-ACS is the four-channel lag autocorrelator of a submillimeter
spectrometer chip, built in ASAP7 for a 1.125 GHz core clock. Each channel
takes one IF sub-band as two ADC lanes of valid-qualified 4-bit samples at
137.5 MHz, realigns them on their block markers, replays each 2,048-sample
block four times through 16 lag engines, and accumulates 512 lags in 32-bit
sums. The block is one hardened channel partition (`acs_channel`, four
single-port ring banks), placed four times, and a top level (`breezeway_acs`)
with the lag memories (16 two-port regfiles), dump control, an APB register
file and a 64-bit valid/ready readout. A second grade of the same design runs
the core at 1.25 GHz and the lanes at 150 MHz, for a 300 MS/s ADC, in the same
outlines and with the same pins. Release 1.3 added groups of spare cells to
both levels of the 1.125 GHz product, and release 1.3.1 uses 12 of them, in
metal alone, so that `CTRL` resets to 0x0 and every channel stays disabled
after a core reset until software writes `INTEG` and then `CTRL`; `ID` reads
0x4143_5302. Release 1.4 gates the clock of each ring bank with the bank's own
chip enable, by an ECO on the routed partition, and keeps release 1.3.1's top
and everything that software sees.

![Layout of breezeway_acs](doc/images/breezeway_acs.png)

The picture is the layout of release 1.3.1's top, which release 1.4 keeps,
with each spare group marked by a white box and the four groups whose spares
the metal change uses in yellow (`make readme-picture`); the partitions show
as their abstracts.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration must provide (bump array, views,
pins) is in `doc/integration.rst`, and the design review is kept in
`doc/design_review.rst`. Every release, with its commit, its release run, what
it changed and its figures, the full list of open items and known weaknesses,
and every make target are in `doc/releases.rst`.

## Targets and results

The product is the 1.125 GHz design of release 1.4, whose partitions are
release 1.3's with the ring-bank clock gates and whose top is release 1.3.1's;
the grade is the 1,250 MHz grade of release 1.2. Each figure names its run:
`rNN` is the run record `runs/rNN_*.rst`, `mutants` is `runs/mutants.rst`,
`signoff.csv` is `runs/signoff.csv`, `sign-off` is the report of a release 1.4
level's sign-off and `checks` are release 1.4's own target scripts, the last
two in the release run (r26). Where the product has no
figure of release 1.4, the cell names the release that measured it; release
1.4 keeps every cell of release 1.3.1 but the four buffers that the gates
replace. Power, IR drop and paths through the memories rest on the memories'
typical-only views and are estimates. A dash means that the grade has no
figure of its own. Every target with a limit is met in both columns. The
earlier releases' figures are in `doc/releases.rst`.

| Target | Limit | Product (release 1.4) | 1,250 MHz grade |
|---|---|---|---|
| Top power, workload run | 185 mW; grade 205 mW; release 1.4's goals: top 120 mW, partition 19 mW | release 1.4: top 113.2 mW, partition 16.9 mW (signoff.csv, r25); release 1.3.1: top 161.3 mW (signoff.csv, r23), partition 28.93 mW (r21) | 173.5 mW, partition 31.4 mW (r19) |
| Core clock, setup and hold, all modes and corners | 888.89 ps; grade 800 ps | partition: setup +20.1 ps, hold +6.5 ps (signoff.csv); top: setup +23.2 ps, hold +6.2 ps (signoff.csv, r25); flat: setup +14.8 ps, hold +6.5 ps (checks) | partition: setup +15.6 ps, hold +9.5 ps; top: setup +29.4 ps, hold +8.6 ps; flat: setup +11.7 ps, hold +8.6 ps (r19) |
| Core insertion; skew in a partition, block-wide | 595 ps; 80 ps, 100 ps | 513.6 ps SS, 349.7 ps FF; in a partition 43.6 ps SS; block-wide 66.2 ps SS, 58.6 ps FF (flat, spare flip-flops counted, all 16 ring-bank clock pins found behind their gates; checks) | 520.7 ps SS, 357.9 ps FF; in a partition 23.3 ps SS; block-wide 89.2 ps SS, 70.6 ps FF (flat; r19) |
| Ring-bank clock gates | 4 cells added, 4 removed, none moved; at most 0.146 bank accesses a cycle per channel | cells added 4, removed 4, resized 0, moved 0, 26 nets rerouted (r25); in the workload run every bank clock edge is an access, 225, 1,200, 1,200 and 1,116 accesses for banks 0 to 3 in 50,488 cycles in each channel, 0.0741 bank accesses a cycle per channel; both hand-applied enable mutants killed (checks) | — |
| Lane clocks, APB clock | 7.2727 ns, 10 ns | release 1.0.1: flat worst setup +3,319 ps (lanes), +4,704 ps (APB) (r08) | — |
| Lane insertion, skew | 350 ps, 80 ps | release 1.0.1: 105.8 ps, 6.0 ps (flat, SS; r08) | 102.5 ps, 5.8 ps (r19) |
| Gray bus arrival spread, bit delay | 300 ps, 800 ps | at most 25.8 ps and 147.6 ps at SS (r23, and the same in checks) | 23.6 ps and 173.3 ps at SS (r19) |
| Spare groups and reach | 20 µm partition, 40 µm top | release 1.3: 27 groups (378 cells) per partition, worst 19.2 µm; 34 groups (458 cells) at the top, worst 39.3 µm in the top region and 36.9 µm in the north channel (r21); release 1.3.1: 12 spares and 3 tie cells used by the metal change, each within 35.5 µm of its gate (r23); release 1.4 uses none (checks) | — |
| Metal change of release 1.3.1: cells changed, masks | no cell; M1 to M4, V1 to V3 | 0 cells added, removed, resized or moved, 35 nets changed, new shapes on M2 to M4 and V1 to V3 with their M1 enclosures, no shape above M4 changed (signoff.csv, r23) | — |
| Static IR drop per rail | 1% partition, 2% top | release 1.4: partition 0.26%, top 1.00% (r25); release 1.3.1: partition 0.53% (r21), top 1.66% (r23) | partition 0.48%; top 1.81% (r19) |
| SLVT share per level | 25% | partition 4.1%, top 0.0% (checks) | partition 6.6%, top 16.2% (r19) |
| Partial-sum latency | 7 cycles | 6 cycles on the final netlists (checks) | 6 cycles (r19) |
| Partition utilization | 52% | release 1.0.1: 52.6% after global placement in the frozen outline (r08) | 52.65% after placement (r19) |
| Outlines (die area) | 11,377 µm², 97,805 µm² | 11,376.8 µm², 97,804.1 µm² (signoff.csv) | 11,376.8 µm², 97,804.1 µm² (signoff.csv) |
| Top channels and gaps | 12 µm | release 1.0.1: north 11.88, south 6.48, gaps 5.39 to 5.44 µm (r08) | — |
| Routing layers | M5; M7 with M8, M9 for power | release 1.0.1: partition M2 to M5, top signals up to M7 (r08); release 1.4's route on M2 to M5 (r25) | — |
| DRC, LVS, router | clean | release 1.0.1: 0 markers beyond the stock blocks' rules, LVS and routing clean at both levels (r08); SIGNOFF PASS of both release 1.4 levels (r25) | SIGNOFF PASS of both levels (r22) |
| Block cycles (bench figure) | 8,192 | 8,192 (signoff.csv) | 8,192 (signoff.csv) |
| Cells | 52,000 per partition, 28,000 top | 24,851 per partition, 9,993 top (synthesis; signoff.csv), with 378 and 458 spares (r21) | 24,804 per partition, 9,996 top (synthesis; signoff.csv) |
| Bench | all runs | release 1.3.1's bench on release 1.4's patched RTL and partition netlists: 12 of 12, partition coverage 412 of 412 lines and 166 of 166 branches, partition draw 26 of 30 and 20 of 20 (sign-off, mutants); on the top 12 of 12, 744 of 744 lines and 306 of 306 branches, top draw 27 of 30 and 19 of 20 with release 1.3.1's survivors (sign-off, mutants) | mutant draws, partition 26 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (r22, mutants) |
| Spectra bit-exact to the model, random lane-clock phases, 0 to 12 words of skew | every readout word | release 1.0.1: every lane offset from -12 to +12 words held for whole frames; 28,664 words in 111 frames per pass on the RTL and on the synthesized and final netlists of both levels, 12 phase seeds (r14, r15) | — |

## Signed-off commit

Release 1.4 is commit `fccea54` and is signed off at its own commit
(`runs/r26_release_1_4.rst`) by one `make signoff SIGNOFF_FLAGS=--release` on
a fresh clone with an empty `build/`, which rebuilt every earlier release and
release 1.4's levels, ran all ten configurations and every own target script
in 243 minutes on 22 December: ten SIGNOFF PASS under the release bars, every
own check passed, and each `record` check found `signoff.csv`. Release 1.3.1 is
commit `e1478ba` (`runs/r24_release_1_3_1.rst`), and release 1.3 is commit
`22b4d8f` (`runs/r22_release_1_3.rst`).

Closed in release 1.4: the ring banks' clock power (partition 28.93 mW to
16.9 mW) by four clock gates in the places of the banks' clock buffers, with
no other cell moved and no hold repair, the gated partition proved equal to
its RTL before routing, the review of the plan (P1 to P6 and Q1 to Q8), the
bank clock duty and the hand-applied enable mutants, scan shift through the
gated partition's own final netlist inside the top, and the hand-off of
release 1.4 with a read-back figure that tells it from release 1.3.1. What
each earlier release closed is in `doc/releases.rst`.

## Open

The main open items and weaknesses; the full list is in `doc/releases.rst`
(Open items and known weaknesses).

- The 1,250 MHz grade stays release 1.2's and its ring banks are not gated; its block-wide core skew is 89.2 ps of 100 ps at SS, and no synthesis at 800 ps was tried.
- The ring-bank clock pins arrive 2 to 7 ps later at FF and 8 to 15 ps later at SS than in release 1.3, because each gate's clock pin loads its feed net with 5.75 fF against the buffer's 2.26 fF (r25). The top's setup slack fell from +33.3 ps to +23.2 ps on channel 0's `psum_pair[4]`, whose output arc is 7.1 ps later; its registers were not traced to a feed net (r25).
- The list of points that differ between release 1.3's partition and the patched RTL holds 644 points; the working-tree run of r25 left 534 undecided, the release run none (r26). Its 348 elastic-buffer registers are taken for an artefact of the free-register diagnosis by reasoning, which no run showed (r25).
- The partition's power goal (19 mW) and the top's (120 mW) do not agree: four partitions near 19 mW would put the top over 120 mW (`doc/design_review.rst`, Q4).
- The partition's hand-off SDC takes a different `core_clk` reference pin from release 1.3's, so integration must take release 1.4's partition SDC; the top's still names spare flip-flop `spare_top_3_0_flop/CLK`.
- The partition meets hold at FF by +6.5 ps in releases 1.3 and 1.4 (release 1.1: +9.9 ps); no repair round was run.
- New wires near a held clock net keep the LEF's spacing, not the non-default rule's, in release 1.4's held route as in release 1.3's.
- Current density is not judged: the kit's technology LEF gives no current limit.
- `doc/integration.rst` (Release 1.4, Power and currents) gives release 1.3.1's worst bumps as 12.7 and 14.7 mA, which are the 1,250 MHz grade's; release 1.3.1's are 11.72 mA on VDD and 13.58 mA on VSS (r26).

## Building and testing

The required tools are the installed `signoff` command, which is the project's
sign-off, the EDA tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence, with their versions and the steps each one
runs), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3.
`rumur` (a Debian package) is needed only for `make model`.

The main targets are below, one row per release group; the full list is in
`doc/releases.rst` (Make targets).

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run` calls it): model unit tests, the bench of both levels, the reset simulation, synthesis of both levels, the partition through placement with its equivalence, floorplan, latency and scan checks, the early sign-off of both levels, for release 1.1 the bench on the patched RTL, its synthesis, equivalence, latency and reset checks, for the 1,250 MHz grade the lock, designs and bench, the lock of release 1.3's configurations, release 1.3.1's lock, design, bench and mutants on its patched RTL and bench, and release 1.4's lock, design and bench at both levels, the partition's mutants and the hand-applied enable mutants (`ci-eco4`). The mutant draws in CI are release 1.3.1's and release 1.4's partition draw. Every other draw (releases 1.0.1, 1.1 and 1.3, the grade and release 1.4's top) runs in `make signoff` alone, within the whole sign-off of its configuration, as do the ECO layout stages |
| `make model` | The two protocol models in Murphi |
| `make layout` | Both levels to GDS |
| `make signoff` | Release 1.0.1's levels with their ECO stages, release 1.1's ECO on the top, release 1.3's spare stages on both levels, release 1.3.1's metal change, release 1.4's gated partition and its top, and the 1,250 MHz grade's two levels from a clean checkout to GDS, the releases' chain and the grade's side by side, the hand-offs of all six, then `signoff run` on the ten configurations one at a time and the project's own target scripts on every layout (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make handoff`, `exception-proofs`, `current-density` | Release 1.0.1: the views for chip integration in `build/handoff/`, read back, the proofs of the timing exceptions and the current figures |
| `make eco1-layout`, `handoff-eco1` and the other `eco1` targets | Release 1.1: the ECO stage on the released top, its synthesis, equivalence, changes, views and own checks |
| `make grade-layout`, `grade-bench`, `handoff-1250`, `own-checks-1250` | Release 1.2, the 1,250 MHz grade: both levels to GDS, its testbench copy, its views and its own checks |
| `make eco2-layout`, `spare-check`, `handoff-eco2`, `own-checks-eco2` | Release 1.3: the spare stages on both levels, the spare check, the views and the own checks on the spare layouts |
| `make eco3-layout`, `eco3-differences`, `eco3-equivalence`, `eco3-changes`, `handoff-eco3`, `own-checks-eco3` | Release 1.3.1: the metal change on release 1.3's top, the points that differ before it, the proof of the edited netlist, the nets that differ after it, the views and the own checks |
| `make eco4-layout`, `eco4-differences`, `eco4-equivalence`, `eco4-changes`, `eco4-top`, `handoff-eco4`, `own-checks-eco4`, `eco4-enable-mutant`, `bank-clock-duty` | Release 1.4: the ring-bank gates on release 1.3's partition, the points that differ before them, the proof of the edited netlist, the cells and nets that differ after it, the top's GDS streamed again, the views, the own checks, the two hand-applied enable mutants and each bank's clock edges and accesses in the workload run |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers in `rtl/common/` and the macro models in `rtl/models/` |
| `tb/`, `tests/` | The top-level testbench, its cases (`tests/cases/`, made by `tests/gen_cases.py`), the model's unit tests, the reset, scan and bank clock benches |
| `model/` | The bit-exact reference model and the protocol models |
| `constraints/` | SDC of each level in the `func` and `shift` modes, for the release and for the 1,250 MHz grade (`*_1250.*.sdc`) |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and check scripts of each level, the release 1.1 ECO stage (`flow/breezeway_acs_eco1/`), the 1,250 MHz grade's settings (`flow/acs_channel_1250/`, `flow/breezeway_acs_1250/`), the release 1.3 spare stages (`flow/acs_channel_eco2/`, `flow/breezeway_acs_eco2/`, `flow/spare_cells/`), the release 1.3.1 metal change (`flow/breezeway_acs_eco3/`) and the release 1.4 ring-bank gates (`flow/acs_channel_eco4/`) |
| `mk/` | Release 1.4's make rules, which the `Makefile` includes |
| `eco/` | The RTL changes of releases 1.1, 1.3.1 and 1.4 and the testbench changes of the grade and of release 1.3.1 as patches, which make applies to copies of `rtl/` and `tb/`, and the digests of release 1.3's layouts and release 1.3.1's top |
| `scripts/` | The project's own target checks (latency, Vt mix, clocks, Gray buses, flat timing, channel widths, exception proofs, spares, hand-off cell counts, bank clock duty) and the bump plan |
| `signoff/` | Sign-off configurations, the locked limits and the bump feed points |
| `designs/` | Design descriptions of both levels, of the release 1.1, 1.3.1 and 1.4 levels and of the 1,250 MHz grade's levels for the sign-off |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models, verification plan, releases |
