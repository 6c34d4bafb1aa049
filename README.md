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
and everything that software sees. Releases 1.4.1 (the product) and 1.2.1
(the grade) make each elastic buffer write a lane word on the edge that
carries it, so that the word of a lane's last edge before its clock stops is
delivered and its block correlated, by one ECO on both products' routed
partitions.

![Layout of breezeway_acs](doc/images/breezeway_acs.png)

The picture is the layout of release 1.3.1's top, which releases 1.4 and 1.4.1 keep,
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

The product is the 1.125 GHz design of release 1.4.1, whose partitions are
release 1.4's with the elastic-buffer repair and whose top is release 1.3.1's;
the grade is the 1,250 MHz grade of release 1.2.1, release 1.2 with the same
repair. Each figure names its run: `rNN` is the run record `runs/rNN_*.rst`,
`mutants` is `runs/mutants.rst`, `signoff.csv` is `runs/signoff.csv`,
`sign-off` is the report of a level's sign-off and `checks` are the own target
scripts of releases 1.4.1 and 1.2.1, the last two in the release run (r28),
whose figures equal those of r27.
Where a column has no figure of its current release, the cell names the
release that measured it; releases 1.4.1 and 1.2.1 keep every cell of
releases 1.4 and 1.2 in its place, with twelve inverters of each partition
made buffers. Power, IR drop and paths through the memories rest on the memories'
typical-only views and are estimates. A dash means that the grade has no
figure of its own. Every target with a limit is met in both columns. The
earlier releases' figures are in `doc/releases.rst`.

| Target | Limit | Product (release 1.4.1) | 1,250 MHz grade (release 1.2.1) |
|---|---|---|---|
| Top power, workload run | 185 mW; grade 205 mW; goals of releases 1.4 and 1.4.1: top 120 mW, partition 19 mW | release 1.4.1: top 113.2 mW, partition 16.9 mW (signoff.csv, r27); release 1.3.1: top 161.3 mW (signoff.csv, r23), partition 28.93 mW (r21) | 173.5 mW, partition 31.4 mW (signoff.csv, r27) |
| Core clock, setup and hold, all modes and corners | 888.89 ps; grade 800 ps | partition: setup +20.1 ps, hold +6.5 ps; top: setup +23.2 ps, hold +6.2 ps (signoff.csv, r27); flat: setup +14.8 ps, hold +6.5 ps (checks) | partition: setup +15.6 ps, hold +9.5 ps; top: setup +29.4 ps, hold +8.6 ps (signoff.csv, r27); flat: setup +11.7 ps, hold +8.6 ps (checks) |
| Core insertion; skew in a partition, block-wide | 595 ps; 80 ps, 100 ps | 513.6 ps SS, 349.7 ps FF; in a partition 43.6 ps SS; block-wide 66.2 ps SS, 58.6 ps FF (flat, spare flip-flops counted, all 16 ring-bank clock pins found behind their gates; checks) | 520.7 ps SS, 357.9 ps FF; in a partition 23.3 ps SS; block-wide 89.2 ps SS, 70.6 ps FF (flat; checks) |
| Ring-bank clock gates | 4 cells added, 4 removed, none moved; at most 0.146 bank accesses a cycle per channel | release 1.4: cells added 4, removed 4, resized 0, moved 0, 26 nets rerouted (r25); in release 1.4.1's workload run every bank clock edge is an access, 225, 1,200, 1,200 and 1,116 accesses for banks 0 to 3 in 50,477 cycles in each channel, 0.0741 bank accesses a cycle per channel; both hand-applied enable mutants killed (checks) | — (no gates) |
| Lane word of the last edge before a lane clock stops | delivered on its own edge, its block correlated | lane_stop: the last block's frame header 8,291 core cycles after the lanes' last edges, on the repaired RTL and with the final partition netlist; release 1.4's RTL and netlist send no frame within 9,000 cycles (checks) | the same on release 1.2.1's RTL and netlist, and release 1.2's fail (checks) |
| Shift from idle lane clocks, assertions on | no assertion | none from four random start states; `write_gray_step` fires from each on release 1.4's RTL (checks) | the same against release 1.2 (checks) |
| Elastic-buffer ECO: cells changed | none added, removed or moved; at most 12 resized | 0, 0, 0 and 12 (inverters made buffers in their sites), 44 nets rerouted on M2 to M5 (signoff.csv, r27) | 0, 0, 0 and 12, 51 nets rerouted (signoff.csv, r27) |
| Completing marker pair to `status_block_end`; to the frame header | none | 8,216 to 8,231 core cycles in 70 runs; 74 cycles (r27) | 8,216 to 8,231; 74 (r27) |
| Lane clocks, APB clock | 7.2727 ns, 10 ns; grade 6.6667 ns | flat worst setup +3,318.9 ps (lanes), +4,704.2 ps (APB) (checks) | +3,004.7 ps, +4,707.4 ps (checks) |
| Lane insertion, skew | 350 ps, 80 ps | 107.2 ps, 6.4 ps (flat, SS; checks) | 102.9 ps, 5.8 ps (checks) |
| Gray bus arrival spread, bit delay | 300 ps, 800 ps | at most 25.8 ps and 147.6 ps at SS (checks) | 23.5 ps and 173.3 ps at SS (checks) |
| Spare groups and reach | 20 µm partition, 40 µm top | release 1.3: 27 groups (378 cells) per partition, worst 19.2 µm; 34 groups (458 cells) at the top, worst 39.3 µm in the top region and 36.9 µm in the north channel (r21); release 1.3.1: 12 spares and 3 tie cells used by the metal change, each within 35.5 µm of its gate (r23); release 1.4 uses none (checks) | — |
| Metal change of release 1.3.1: cells changed, masks | no cell; M1 to M4, V1 to V3 | 0 cells added, removed, resized or moved, 35 nets changed, new shapes on M2 to M4 and V1 to V3 with their M1 enclosures, no shape above M4 changed (signoff.csv, r23) | — |
| Static IR drop per rail | 1% partition, 2% top | release 1.4.1: partition 0.26%, top 1.00% (r27); release 1.3.1: partition 0.53% (r21), top 1.66% (r23) | partition 0.48%; top 1.81% (r27) |
| SLVT share per level | 25% | partition 4.1%, top 0.0% (checks) | partition 6.6%, top 16.2% (checks) |
| Partial-sum latency | 7 cycles | 6 cycles on the final netlists (checks) | 6 cycles (checks) |
| Partition utilization | 52% | release 1.0.1: 52.6% after global placement in the frozen outline (r08) | 52.65% after placement (r19) |
| Outlines (die area) | 11,377 µm², 97,805 µm² | 11,376.8 µm², 97,804.1 µm² (signoff.csv) | 11,376.8 µm², 97,804.1 µm² (signoff.csv) |
| Top channels and gaps | 12 µm | release 1.0.1: north 11.88, south 6.48, gaps 5.39 to 5.44 µm (r08) | — |
| Routing layers | M5; M7 with M8, M9 for power | release 1.0.1: partition M2 to M5, top signals up to M7 (r08); the ECO routes of releases 1.4 and 1.4.1 on M2 to M5 (r25, r27) | release 1.2.1's ECO route on M2 to M5 (r27) |
| DRC, LVS, router | clean | release 1.0.1: 0 markers beyond the stock blocks' rules, LVS and routing clean at both levels (r08); SIGNOFF PASS of both release 1.4.1 levels (r27) | SIGNOFF PASS of both release 1.2.1 levels (r27) |
| Block cycles (bench figure) | 8,192 | 8,192 (signoff.csv) | 8,192 (signoff.csv) |
| Cells | 52,000 per partition, 28,000 top | 24,851 per partition, 9,993 top in release 1.0.1's synthesis, which the layouts keep (signoff.csv), with 378 and 458 spares (r21) | 24,804 per partition, 9,996 top (release 1.2's synthesis; signoff.csv) |
| Bench | all runs | release 1.3.1's bench on release 1.4.1's patched RTL and netlists: 12 of 12, coverage 100% of lines and branches at both levels, partition draw 26 of 30 and 20 of 20, top draw 27 of 30 and 19 of 20 with release 1.3.1's survivors (sign-off, mutants); the two elastic-buffer runs (checks) | release 1.2's bench on release 1.2.1's patched RTL and netlists: 12 of 12, coverage 100%, draws 26 of 30 and 20 of 20, 27 of 30 and 19 of 20 (sign-off, mutants); the two elastic-buffer runs (checks) |
| Spectra bit-exact to the model, random lane-clock phases, 0 to 12 words of skew | every readout word | release 1.0.1: every lane offset from -12 to +12 words held for whole frames; 28,664 words in 111 frames per pass on the RTL and on the synthesized and final netlists of both levels, 12 phase seeds (r14, r15) | — |

## Signed-off commit

Releases 1.4.1 and 1.2.1 are commit `ab94127` and are signed off at their own
commit (`runs/r28_release_1_4_1.rst`) by one `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone with an empty `build/`, which
rebuilt every earlier release and both repairs, signed off the four levels of
releases 1.4.1 and 1.2.1 and ran their own target scripts in 99 minutes on
23 December: four SIGNOFF PASS under the release bars, every own check passed,
and each `record` check found `signoff.csv`.
The ten configurations of the earlier releases were last signed off together
at `fccea54`, release 1.4's commit (`runs/r26_release_1_4.rst`), and `ci-1250`
and `ci-eco4` last ran in CI at `6472d2c`, whose `ci-eco5` replaces them; the
targets stay in the tree (`make signoff-earlier`, `make ci-1250`, `make
ci-eco4`). Release 1.3.1 is commit
`e1478ba` (`runs/r24_release_1_3_1.rst`).

Closed in releases 1.4.1 and 1.2.1: the word of a lane's last edge before its
clock stops is written on its own edge, so a block completed by the marker
pair on a burst's last edges is correlated and sent, shown on the RTL and the
final partition netlists of both products, before and after; the lane-side
Gray-step assertion no longer fires in `shift` after a power-up with idle
lane clocks; both products' partitions changed by ECO with twelve cells
resized and none added, removed or moved, proved equal to their RTL before
routing; and the interface's latency from a block's completing marker pair to
its `status_block_end` and frame. What each earlier release closed is in
`doc/releases.rst`.

## Open

The main open items and weaknesses; the full list is in `doc/releases.rst`
(Open items and known weaknesses).

- The twelve word registers of each partition's elastic buffers stay in place and in their scan chains with no other load, because the ECO adds and removes no cell.
- The lane_stop and shift_idle_lanes runs stand outside the sign-off's bench, which holds its limit of twelve runs, so its gate-level runs and mutant draws leave them out; lane_stop runs on the final partition netlists in `make eco5-netlist-bench`, and the shift run's four seeds were chosen after seed 5 passed on the unrepaired RTL.
- The interface's upper bound of 8,232 cycles to `status_block_end` adds one cycle by reasoning to the 8,216 to 8,231 measured (r27); no run measured the unrepaired RTL with the same counts.
- `make signoff` signs off only the four current levels; the ten earlier configurations ran last at `fccea54` (r26).
- The hand-off's read-back does not tell release 1.4.1 from 1.4, or 1.2.1 from 1.2, by a count. Release 1.2.1's top views other than its GDS are release 1.2's files.
- The 1,250 MHz grade has no ring-bank gates; its block-wide core skew is 89.2 ps of 100 ps at SS, and no synthesis at 800 ps was tried.
- The ring-bank clock pins arrive 2 to 7 ps later at FF and 8 to 15 ps later at SS than in release 1.3 (r25), and the top's setup slack fell from +33.3 ps to +23.2 ps on channel 0's `psum_pair[4]`, whose registers were not traced to a feed net.
- The partition's power goal (19 mW) and the top's (120 mW) do not agree (`doc/design_review.rst`, Q4).
- The product partition's hand-off SDC takes a different `core_clk` reference pin from release 1.3's, and in `shift` a different `even_clk` one from release 1.4's; the top's still names spare flip-flop `spare_top_3_0_flop/CLK`.
- The partition meets hold at FF by +6.5 ps in releases 1.3 to 1.4.1 (release 1.1: +9.9 ps); no repair round was run.
- New wires near a held clock net keep the LEF's spacing, not the non-default rule's, in the held routes of releases 1.3 to 1.4.1.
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
| `make ci` | The test command that CI runs (`.ci/run` calls it): model unit tests, the bench of both levels, the reset simulation, synthesis of both levels, the partition through placement with its equivalence, floorplan, latency and scan checks, the early sign-off of both levels, for release 1.1 the bench on the patched RTL, its synthesis, equivalence, latency and reset checks, the lock of release 1.3's configurations, release 1.3.1's lock, design, bench and mutants on its patched RTL and bench, and for releases 1.4.1 and 1.2.1 the lock, design and bench of both levels of each, the product partition's mutants, release 1.4's hand-applied enable mutants and the elastic-buffer runs before and after the repair (`ci-eco5`). The mutant draws in CI are release 1.3.1's and release 1.4.1's partition draw; every other draw runs in the whole sign-off of its configuration, as do the ECO layout stages |
| `make model` | The two protocol models in Murphi |
| `make layout` | Both levels to GDS |
| `make signoff` | Every release's layouts from a clean checkout to GDS (release 1.0.1's levels, the ECO stages of releases 1.1, 1.3, 1.3.1 and 1.4, the 1,250 MHz grade's levels, and the elastic-buffer repair on both products), the releases' chain and the grade's side by side, with their hand-offs, then `signoff run` on the four configurations of releases 1.4.1 and 1.2.1 one at a time and the own target scripts on their layouts (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`); `make signoff-earlier` signs off the ten earlier configurations instead |
| `make handoff`, `exception-proofs`, `current-density` | Release 1.0.1: the views for chip integration in `build/handoff/`, read back, the proofs of the timing exceptions and the current figures |
| `make eco1-layout`, `handoff-eco1` and the other `eco1` targets | Release 1.1: the ECO stage on the released top, its synthesis, equivalence, changes, views and own checks |
| `make grade-layout`, `grade-bench`, `handoff-1250`, `own-checks-1250` | Release 1.2, the 1,250 MHz grade: both levels to GDS, its testbench copy, its views and its own checks |
| `make eco2-layout`, `spare-check`, `handoff-eco2`, `own-checks-eco2` | Release 1.3: the spare stages on both levels, the spare check, the views and the own checks on the spare layouts |
| `make eco3-layout`, `eco3-differences`, `eco3-equivalence`, `eco3-changes`, `handoff-eco3`, `own-checks-eco3` | Release 1.3.1: the metal change on release 1.3's top, the points that differ before it, the proof of the edited netlist, the nets that differ after it, the views and the own checks |
| `make eco4-layout`, `eco4-differences`, `eco4-equivalence`, `eco4-changes`, `eco4-top`, `handoff-eco4`, `own-checks-eco4`, `eco4-enable-mutant`, `bank-clock-duty` | Release 1.4: the ring-bank gates on release 1.3's partition, the points that differ before them, the proof of the edited netlist, the cells and nets that differ after it, the top's GDS streamed again, the views, the own checks, the two hand-applied enable mutants and each bank's clock edges and accesses in the workload run |
| `make eco5-layout`, `eco5-differences`, `eco5-equivalence`, `eco5-changes`, `eco5-top`, `handoff-eco5`, `own-checks-eco5`, the same with `1250-` in front, `eco5-bench`, `eco5-netlist-bench`, `eco5-block-end-timing` | Releases 1.4.1 and 1.2.1: the elastic-buffer ECO on each product's partition, the points that differ before it, the proof of the edited netlist, the cells and nets that differ after it, the top's GDS streamed again, the views, the own checks, the two elastic-buffer runs on both products' RTL before and after the repair, lane_stop on the final partition netlists, and the block-end latency |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers in `rtl/common/` and the macro models in `rtl/models/` |
| `tb/`, `tests/` | The top-level testbench, its cases (`tests/cases/`, made by `tests/gen_cases.py` and `tests/gen_elastic_buffer_cases.py`), the model's unit tests, the reset, scan and bank clock benches and the block-end timing harness |
| `model/` | The bit-exact reference model and the protocol models |
| `constraints/` | SDC of each level in the `func` and `shift` modes, for the release and for the 1,250 MHz grade (`*_1250.*.sdc`) |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and check scripts of each level, the release 1.1 ECO stage (`flow/breezeway_acs_eco1/`), the 1,250 MHz grade's settings (`flow/acs_channel_1250/`, `flow/breezeway_acs_1250/`), the release 1.3 spare stages (`flow/acs_channel_eco2/`, `flow/breezeway_acs_eco2/`, `flow/spare_cells/`), the release 1.3.1 metal change (`flow/breezeway_acs_eco3/`), the release 1.4 ring-bank gates (`flow/acs_channel_eco4/`) and the elastic-buffer repair of releases 1.4.1 and 1.2.1 (`flow/acs_channel_eco5/`) |
| `mk/` | The make rules of releases 1.4, 1.4.1 and 1.2.1, which the `Makefile` includes |
| `eco/` | The RTL changes of releases 1.1, 1.3.1, 1.4 and 1.4.1 (with 1.2.1) and the testbench changes of the grade, of release 1.3.1 and of the elastic-buffer runs as patches, which make applies to copies of `rtl/` and `tb/`, and the digests of the layouts that the ECOs start from |
| `scripts/` | The project's own target checks (latency, Vt mix, clocks, Gray buses, flat timing, channel widths, exception proofs, spares, hand-off cell counts, bank clock duty) and the bump plan |
| `signoff/` | Sign-off configurations, the locked limits and the bump feed points |
| `designs/` | Design descriptions of both levels, of the levels of releases 1.1, 1.3.1, 1.4, 1.4.1 and 1.2.1 and of the 1,250 MHz grade's levels for the sign-off |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models, verification plan, releases |
