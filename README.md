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
outlines and with the same pins. Release 1.3 adds groups of spare cells to
both levels of the 1.125 GHz product, so that a later change can be made in
metal alone.

![Layout of breezeway_acs](doc/images/breezeway_acs.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, what chip integration must provide (bump array, views,
pins) is in `doc/integration.rst`, and the design review is kept in
`doc/design_review.rst`.

## Status

Release 1.3 adds spare-cell groups to both levels of release 1.1, the
1.125 GHz product, by a scripted ECO on each level's released routed database
(`doc/plan.rst`, Release 1.3): 27 groups in the partition and 34 at the top
(24 in the top region, 10 in the north channel), with every logic cell within
20 µm (partition) or 40 µm (top) of a group. Every existing cell keeps its
place, the spares' nets are routed with every other net's wiring held, and
both levels are signed off with their own configurations,
`signoff/acs_channel_eco2.toml` and `signoff/breezeway_acs_eco2.toml`.
Release 1.3 is commit `22b4d8f` and is signed off at its own commit. One
`make signoff FLOW_THREADS=6 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release` on a
fresh clone of `22b4d8f` with an empty `build/` rebuilt releases 1.0.1, 1.1
and 1.2 as released and both spare levels, wrote and read back the four
hand-offs, and gave SIGNOFF PASS for `acs_channel`, `breezeway_acs`,
`breezeway_acs_eco1`, `acs_channel_1250`, `breezeway_acs_1250`,
`acs_channel_eco2` and `breezeway_acs_eco2`, each record check finding the
figures of `runs/signoff.csv` again, and every own target script passed on
every layout (`runs/r22_release_1_3.rst`, 140 minutes, exit status 0). The
spare top takes 161.4 mW on its workload run against the goal of 185 mW.
Release 1.1's layouts and figures are unchanged, and it stays buildable as
released.

Release 1.2 is commit `537dd7b` and is signed off at its own commit. It adds
the 1,250 MHz grade (`doc/plan.rst`, Release 1.2): release 1.1's mapped
netlists placed and routed again at `core_clk` 800 ps and lanes of 6,666.7 ps,
at both levels, in the released outlines and pins, with the sign-off
configurations `signoff/acs_channel_1250.toml` and
`signoff/breezeway_acs_1250.toml`. One `make signoff FLOW_THREADS=6
SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release` on a fresh clone of `537dd7b` with
an empty `build/` rebuilt release 1.0.1 and release 1.1 as released and both
levels of the grade, wrote and read back the three hand-offs, and gave SIGNOFF
PASS for `acs_channel`, `breezeway_acs`, `breezeway_acs_eco1`,
`acs_channel_1250` and `breezeway_acs_1250`, each record check finding the
figures of `runs/signoff.csv` again. Every own target script passed on the
releases' and the grade's layouts (`runs/r20_release_1_2.rst`, 132 minutes,
exit status 0). The grade's top takes 173.5 mW on its workload run against
the goal of 205 mW. Release 1.1 stays the product at 1.125 GHz.

Release 1.1 is commit `ba85c70` and is signed off at its own commit. It gates
the clock pins of the sixteen lag memories with their read and write enables,
as an ECO on the routed top of release 1.0.1 (`doc/plan.rst`, Release 1.1):
the RTL change is the patch in `eco/`, the ECO stage is
`flow/breezeway_acs_eco1/`, and its sign-off configuration is
`signoff/breezeway_acs_eco1.toml`. One `make signoff FLOW_THREADS=6
SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release` on a fresh clone of `ba85c70` with
an empty `build/` rebuilt release 1.0.1's partition and top from their
unchanged scripts, applied the ECO, wrote and read back the hand-off views of
both releases, and gave SIGNOFF PASS for `acs_channel`, `breezeway_acs` and
`breezeway_acs_eco1` under the release bars, and every target script of the
project passed on both tops (`runs/r17_release_1_1.rst`, which says which two
ran after `make signoff`). The top takes 161.2 mW on the workload run, against
246.7 mW in release 1.0.1 and the goal of 185 mW. `runs/signoff.csv` holds the rows of all three configurations. The
RTL of release 1.0.1 is frozen at 512 lags, and `signoff/pending` is empty
and removed.

The table gives release 1.0.1's figures from the run that each row names, the
figures that release 1.1 changed in the rows marked 1.1, and release 1.3's
beside release 1.1's in the rows marked 1.3. Figures from `r08` were measured
again in `r15` and are the same. The picture is the layout of release 1.3's
top, with each spare group marked by a white box (`make readme-picture`); the
partitions show as their abstracts.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Top power, workload run (release 1.0.1) | none | 246.7 mW | measured | r15 |
| Top power, workload run (release 1.1) | 185 mW | 161.2 mW | met | r17 |
| Top power, workload run (release 1.3) | 185 mW | 161.4 mW (release 1.1: 161.2 mW; partition 28.93 mW, release 1.1 28.90 mW) | met | r21 |
| Core clock, setup and hold, release 1.3, all modes and corners | 888.89 ps | partition: setup +20.0 ps, hold +6.5 ps (release 1.1: +20.3, +9.9); top: setup +33.2 ps, hold +6.2 ps (release 1.1: +33.0, +4.9); flat: setup +14.7 ps, hold +6.5 ps (release 1.1: +15.1, +5.6) | met | r21 |
| Core insertion and block-wide skew, release 1.3, spare flip-flops counted | 595 ps, 100 ps | 513.5 ps SS, 349.7 ps FF; block-wide 76.6 ps SS, 58.6 ps FF (flat); in a partition 42.5 ps SS (release 1.1: 513.5 ps SS, 349.7 ps FF; 76.6 ps SS, 58.8 ps FF) | met | r21 |
| Spare groups and reach, release 1.3 | 20 µm partition, 40 µm top | 27 groups (378 cells) per partition, worst 19.2 µm; 34 groups (458 cells) at the top, worst 39.3 µm in the top region and 36.9 µm in the north channel | met | r21 |
| Static IR drop, release 1.3 | 1% partition, 2% top | partition 0.53%; top 1.66% (release 1.1: 0.53%, 1.66%) | met | r21 |
| Top power, workload run (1,250 MHz grade) | 205 mW | 173.5 mW (partition 31.4 mW) | met | r19 |
| Core clock, setup and hold, 1,250 MHz grade, all modes and corners | 800 ps | partition: setup +15.6 ps, hold +9.5 ps; top: setup +29.4 ps, hold +8.6 ps; flat: setup +11.7 ps, hold +8.6 ps | met | r19 |
| Core insertion and block-wide skew, 1,250 MHz grade | 595 ps, 100 ps | 520.7 ps SS, 357.9 ps FF; block-wide 89.2 ps SS, 70.6 ps FF (flat) | met | r19 |
| Lane insertion, skew; Gray buses, 1,250 MHz grade | 350 ps, 80 ps; 300 ps, 800 ps | 102.5 ps, 5.8 ps; spread 23.6 ps and bit delay 173.3 ps at SS | met | r19 |
| SLVT share, static IR drop, 1,250 MHz grade | 25%; 1% partition, 2% top | partition 6.6%, top 16.2%; 0.48% and 1.81% | met | r19 |
| Core clock, setup and hold, release 1.1, all modes and corners | 888.89 ps | top: setup +33.0 ps, hold +4.9 ps (FF, a lag memory's write data); flat: setup +15.1 ps, hold +5.6 ps | met | r17 |
| Core insertion and block-wide skew, release 1.1 | 595 ps, 100 ps | 513.5 ps SS, 349.7 ps FF; block-wide 76.6 ps SS, 58.8 ps FF (flat) | met | r17 |
| Core clock, setup and hold, `func` and `shift`, SS and FF with 5% OCV | 888.89 ps | partition: setup +20.3 ps, hold +9.9 ps; top: setup +33.0 ps, hold +8.6 ps; flat: setup +15.1 ps, hold +8.8 ps | met | r08 |
| Lane clocks, APB clock | 7.2727 ns, 10 ns | flat worst setup +3,319 ps (lanes), +4,704 ps (APB) | met | r08 |
| Core insertion | 595 ps | 507.2 ps SS, 351.0 ps FF (flat) | met | r08 |
| Core skew in a partition, block-wide | 80 ps, 100 ps | 42.1 ps; 70.3 ps SS, 69.8 ps FF (flat) | met | r08 |
| Lane insertion, skew | 350 ps, 80 ps | 105.8 ps, 6.0 ps (flat, SS) | met | r08 |
| Gray bus arrival spread, bit delay | 300 ps, 800 ps | all 16 buses; SS: 22.9 ps (odd lanes' `read_gray`), 147.6 ps (even lanes' `read_gray`); FF: 10.5 ps and 67.5 ps on the same buses | met | r09 |
| Partial-sum latency | 7 cycles | 6 cycles (netlists) | met | r08 |
| Partition utilization | 52% | 52.6% after global placement in the frozen outline | met | r08 |
| Outlines (die area) | 11,377 µm², 97,805 µm² | 11,376.8 µm², 97,804.1 µm² | met | r08 |
| Top channels and gaps | 12 um | north 11.88, south 6.48, gaps 5.39 to 5.44 um | met | r08 |
| SLVT share per level | 25% | partition 4.2%, top 0.0% (final layouts) | met | r08 |
| Routing layers | M5; M7 with M8, M9 for power | partition M2 to M5, top signals up to M7 | met | r08 |
| Static IR drop per rail | 1% partition, 2% top | 0.53%; top 1.66% VDD and 1.66% VSS at the bump array | met | r15, r07 |
| DRC, LVS, router | clean | 0 markers beyond the stock blocks' rules, LVS and routing clean at both levels | met | r08 |
| Block cycles (bench figure) | 8,192 | 8,192 | met | r08 |
| Cells | 52,000 per partition, 28,000 top | 24,804 per partition, 9,860 top (synthesis); 109,040 in all levels | met | r08 |
| Bench | all runs | 12 of 12, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20 (top), 26 of 30 and 20 of 20 (partition) | met | r15 |
| Spectra bit-exact to the model, random lane-clock phases, 0 to 12 words of skew | every readout word | every lane offset from -12 to +12 words held for whole frames, 0 and 12 in both lane-phase orders; 28,664 words in 111 frames per pass on the RTL and on the synthesized and final netlists of both levels, 12 phase seeds | met | r14, r15 |

Open items and known weaknesses:

- Release 1.3's partition meets hold at FF by +6.5 ps, against +9.9 ps in
  release 1.1, because spare flip-flops on the engines' gated leaves load
  them; the top's rose from +4.9 to +6.2 ps and the flat hold reads +6.5 ps.
  No repair round was needed, so none was run.
- 18 of the top's 34 spare groups hold no flip-flop, because no register
  clock pin lies within 20 µm of them: the eight groups of the north channel
  above the partitions, where it holds only repeaters and lockup latches, and
  ten near the lag memories. A first build that gave every group a
  flip-flop broke the top's insertion and skew limits
  (`runs/r21_spare_cells.rst`). A metal fix that needs a register above the
  partitions takes it from the nearest group that has one, up to about 420 µm
  away at the channel's west end.
- The spare top's scan shift simulation runs the release's placed partition
  netlist inside it, and no scan shift of the spared partition's own netlist
  was run; its chains are those of the release, and the spare check shows
  that no spare is in a chain. The floorplan check and the chain trace of the
  spare levels read copies with the spares taken out, since both count every
  scan flip-flop outside a chain as a fault.
- The held route keeps the existing wires as special wiring without their
  non-default rule, so new wires near a held clock net keep the LEF's spacing
  and not the rule's double spacing, as the sign-off's routing note says.
- The spare top's hand-off SDC names a spare flip-flop
  (`spare_top_3_0_flop/CLK`) as the reference pin of the `core_clk` port
  budgets, because the sign-off's helper takes the register clock pin nearest
  the mean arrival; a later change must keep that flip-flop's clock.
- The counts of rerouted nets differ by method: the DEF comparison of
  `make eco2-changes` finds 292 in the partition and 26 at the top, the
  sign-off's `frozen` figures 373 and 128.
- Release 1.1 does not put the two gates of each lag memory in the place of
  its clock buffer, as the first review of its plan proposed: built that way,
  the gates' clock pins slowed the shared feed nets and moved clock arrivals
  by up to 99 ps. The buffers stay and drive the gates beside the macro pins
  (`runs/r16_eco1_gates.rst`, `doc/design_review.rst` E2 and E6 to E9). The
  lag memories' clock pins arrive up to 21.7 ps later at SS, and the top's
  worst hold at FF fell from +8.6 ps to +4.9 ps.
- The ECO left the top's static drop at 1.66% (1.66% in release 1.3), since
  its worst point lies at the partitions' supply pins, whose current is
  unchanged.
- In release 1.1 the bench keeps `scan_en` low, and the equivalence check
  holds it at 0, so the memory gates' test enable is exercised only by the
  scan shift simulation, which checks that every lag memory clock pin rises on
  each shift edge. Mutant 16 of the release 1.1 draw, which inverts one gate's
  test enable, survives with that reason (`runs/mutants.rst`). The hand-off
  read-back of release 1.1 now tells its top's views from release 1.0.1's by
  the 32 gates in the netlist (`make handoff-cells-eco1`).
- At `537dd7b` the grade's copies of the `regmap` and `skew_range` runs
  compared frames but skipped the register and counter checks that the
  locked testbench selects by run name, so mutant 105 of each grade draw
  survived (partition 26 of 30 and 19 of 20, top 27 of 30 and 18 of 20). The
  grade's designs now run a patched copy of the testbench
  (`eco/grade_bench_case_name.patch`, `make grade-bench`) whose checks follow
  the case's own name, and at `2f5d16d` and again in release 1.3's release run
  the grade's draws caught 105 in both (partition 26 of 30 and 20 of 20, top
  27 of 30 and 19 of 20; `runs/mutants.rst`, `runs/r22_release_1_3.rst`). No ring overrun is reached at either grade's clocks.
- The grade's block-wide core skew is 89.2 ps of 100 ps at SS, its top uses
  16.2% SLVT cells of the 25% allowed, and its flat hold at FF is +8.6 ps. The
  top region's tree is built with its skew bounded at 45 ps, since unbounded
  the tree builder spread it over 165 ps (`runs/r19_grade_signoff.rst`).
- The grade's top places release 1.1's synthesized netlist, whose area it
  keeps, so its cells are those of a synthesis at 888.89 ps with repair and
  the Vt swap at 800 ps; no synthesis at 800 ps was tried.
- The top's stage stamps of release 1.0.1 hold the partition's abstract but
  not its timing views, which a clean build does not need; the grade's hold
  both.
- The top's clock reaches the partition pins at 295.1 ps of its 300 ps share.
- Eight mutants survive with written reasons (`runs/mutants.rst`): three in
  release 1.0.1's top draw (power only, `scan_en` in mission traffic, a
  power-up state), which release 1.1's draw (27 of 30 and 19 of 20) keeps
  beside mutant 16 of its gate wrapper (power and test enable only), and four
  in the partition's draw that change no output, which leaves the
  partition's draw over all modules exactly at its bar of 26 of 30.
- The sign-off's analysis draws a partition's current at the middle of each of
  its supply straps, so the top's drop at the partitions is pessimistic; with
  the current spread along the straps, the sign-off's own script on the
  floorplan read about 0.4 points less.
- Current density is not judged, because the kit's technology LEF gives no
  current limit (no `DCCURRENTDENSITY`) and the sign-off does not check it.
  `make current-density` gives the chip team the worst current per strap on
  M5, M8 and M9, per via array and stack, and per bump, from the sign-off's
  IR analysis (`doc/integration.rst`, Current density).
- Twelve of the 25 lane offsets are held on one channel of one run, in one
  order of the lanes' clock phases, and no run has a frequency offset between
  lanes. The cut of a frame at a core reset is exercised at one point only
  (`runs/r14_bit_exact.rst`).
- The place-and-route tool was said to lose output at exit. The scripts now
  keep their verdicts in report files, but the loss itself was not seen again
  (`runs/r12_verdict_reports.rst`).
- The setup false path to `scan_out` also rests on the chip not sampling
  `scan_out` in `func`, which no netlist can show, and the exception proofs
  read cell behaviour from pin names (`runs/r13_exception_proofs.rst`).

## Release 1.3

Release 1.3 is commit `22b4d8f`: release 1.1 with spare cells, the same RTL,
outlines, pins and place of every existing cell, and 378 spare cells in each
partition and 458 at the top. Its release run, on a fresh clone with an empty
`build/`, ran from 18:31 to 20:51 UTC (140 minutes, exit status 0,
`runs/r22_release_1_3.rst`):

```
SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS acs_channel_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS breezeway_acs_eco2: 31 passed; not applicable: antenna, rebuilt, faults
build/handoff_eco2/MANIFEST.csv: 18 files, commit 22b4d8f9de68c8b3850c95a98d2eb4ed8358b41e, release 1.3 (spare cells)
```

Synthesis and the two layout chains took 12 minutes, the seven sign-offs then
ran one at a time, and the own checks that read only the layouts ran beside
the first sign-off. The `final.def` of all seven levels equals that of the
working tree byte for byte. Release 1.3's rows of the target table come from
`r21` on those layouts, whose figures the run's record checks found again.
The commits after `22b4d8f` change only `README.md` and `runs/`.

Closed: spare groups in both levels of the product with every logic cell
within reach, sign-off of both spare levels in every mode and corner with
their frozen placement and clock tree, the review of the plan (H1 to H12), the
hand-off of release 1.3 with a read-back figure that tells it from release
1.1, the same figure for release 1.1 against release 1.0.1, and mutant 105 in
both grade draws. Open: the items listed under the table.

What it holds: the spare stages (`flow/acs_channel_eco2/`,
`flow/breezeway_acs_eco2/` and the shared `flow/spare_cells/`), which place
the groups on grids derived from the rows, tie their inputs, put each spare
flip-flop on the leaf of its nearest register (only where one lies within
20 µm), route the spares' nets in a session that holds every other net as
special wiring, time both levels and flat at SS and FF before fill, and then
fill and stream; the sign-off configurations with `[frozen]` tables from the
released routed databases (ports, pins, pin order, outline, placement and
clock tree, the spare flip-flops listed as new sinks); the spare check
(`make spare-check`, eight cases that must fail first); the own checks on the
spare layouts (`own-checks-eco2`); equivalence of both netlists with spares;
the hand-off (`make handoff-eco2`) with a cell count that tells its netlists
from release 1.1's, and the same count of the 32 memory clock gates for
release 1.1's hand-off (`make handoff-cells-eco1`). The plan and its review
are in `doc/plan.rst` and `doc/design_review.rst` (H1 to H12), the run record
in `runs/r21_spare_cells.rst`, and where the spares are and how a metal-only
change uses them in `doc/integration.rst` (Spare cells). The grade's copies of
`regmap` and `skew_range` now run the checks that the testbench selects by
the case's name (`eco/grade_bench_case_name.patch`), so mutant 105 is caught
in both grade draws.

## Release 1.2

Release 1.2 is commit `537dd7b`, the 1,250 MHz grade beside release 1.1,
built and signed off by the same `make signoff`. Its release run, on a fresh
clone with an empty `build/`, ran from 13:17 to 15:29 UTC (132 minutes, exit
status 0, `runs/r20_release_1_2.rst`):

```
SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS acs_channel_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS breezeway_acs_1250: 31 passed; not applicable: antenna, rebuilt, faults
build/handoff_1250/MANIFEST.csv: 18 files, commit 537dd7bd183a4cccea340fea4673bb97f98263e0, release 1.2 (1,250 MHz grade)
```

Synthesis and the two layout chains, side by side at 6 threads each, took 8
minutes, the five sign-offs then ran one at a time, and the own checks that read only the
layouts ran beside the first sign-off. The grade's rows of the target table
come from `r19` on the working tree's layouts, whose `final.def` files are
byte for byte those of this run. The commits after `537dd7b` change only
`README.md` and `runs/`.

What it holds: the grade's constraints (`constraints/*_1250.*.sdc`, with the
partition's port budgets taken from the whole paths timed flat,
`runs/r18_grade_first_layout.rst`), its flow settings, which place release
1.1's mapped netlists with the release's scripts, the grade's twelve bench runs
(`tests/cases/grade_1250`), its sign-off configurations with `[frozen]` tables
from the released routed databases, its own checks and its hand-off
(`make handoff-1250`). The plan and its review are in `doc/plan.rst` and
`doc/design_review.rst` (G1 to G8). Two gaps of release 1.1 are closed:
`make signoff` runs `latency-eco1` and `reset-x-eco1`, and the unused
procedure `clock_sinks` left the ECO's gate script, with the ECO layout
rebuilt to the same DEF, database, netlist and extraction.

## Release 1.1

Release 1.1 is commit `ba85c70`, and its sign-off ran on that commit itself:
`make signoff FLOW_THREADS=6 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release` on a
fresh clone with an empty `build/`, from 02:31 to 05:01 (150 minutes, exit
status 0, `runs/r17_release_1_1.rst`):

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS breezeway_acs_eco1: 31 passed; not applicable: antenna, rebuilt, faults

In the same run make rebuilt release 1.0.1's partition and top from their
unchanged scripts, and the top's `record` check found the figures of
`runs/signoff.csv` again. It then synthesized the patched RTL and proved the
netlist equal to it, ran the ECO stage on the released top (32 gates added,
no cell removed, resized or moved), wrote the hand-off of release 1.0.1 in
`build/handoff/` and that of release 1.1 in `build/handoff_eco1/` (the ECO
top's GDS with the partitions merged in, LEF, Liberty at three corners,
netlist, SPEF and the SDC of both modes, with `MANIFEST.csv`, each view read
back), and every own target script that it calls passed on both tops. The
latency and reset checks of the patched design (`latency-eco1`,
`reset-x-eco1`) are not called by `make signoff` at `ba85c70`; they passed in
the same clone after the run and run in `make ci`. The commits after the
release change only this README and `runs/`.

Closed: the lag memories' clock power (96.9 mW to 11.6 mW), the power goal of
185 mW, sign-off of the ECO in every mode and corner with its frozen placement,
and the design review of the changed clock structure (`doc/design_review.rst`,
E1 to E9). Open: the items listed under the table.

## Release 1.0.1

Release 1.0.1 is commit `3aa5d0f`, and its sign-off ran on that commit itself:
`make signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--release` on a fresh clone with an
empty `build/`, from 20:57 to 22:52 (115 minutes, exit status 0,
`runs/r15_release.rst`):

    SIGNOFF PASS acs_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS breezeway_acs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the same run `make handoff` wrote the views with `MANIFEST.csv` at commit
`3aa5d0f` and read every view back, and every own target script passed:
latency, Vt mix, the four-state reset simulation, scan shift through all
chains, clock figures, Gray buses, flat timing of both modes, channel widths,
the exception proofs and the current figures. The commits after the release
change only this README and `runs/`.

Closed: sign-off of both levels in every mode and corner, the targets of the
table above, spectra bit-exact at every lane offset in range, the cause of
the core-reset cut that differed between RTL and netlists (a testbench clock
start, `runs/r14_bit_exact.rst`) with the cut now specified in
`doc/interface.rst` and checked to the edge, verdicts kept in report files,
proofs of the exceptions inside one clock, the current figures for chip
integration, the hand-off views and the integration notes. Open: the items
listed under the table.

Release 1.0 (`161aa82`, signed off at `5cb866b`, `runs/r11_release.rst`) is
replaced by this release, which release 1.1 builds on.

## Building and testing

The required tools are the installed `signoff` command, which is the project's
sign-off, the EDA tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence, with their versions and the steps each one
runs), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3.
`rumur` (a Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model unit tests, the bench of both levels, the reset simulation, synthesis of both levels, the partition through placement with its equivalence, floorplan, latency and scan checks, the early sign-off of both levels, for release 1.1 the bench with its mutants on the patched RTL, its synthesis, equivalence, latency and reset checks, for the 1,250 MHz grade the lock, designs and bench, and the lock of release 1.3's configurations, whose designs and benches are release 1.1's. The grade's mutants and the spare stages run in `make signoff` alone |
| `make model` | The two protocol models in Murphi |
| `make layout` | Both levels to GDS |
| `make signoff` | Release 1.0.1's levels with their ECO stages, release 1.1's ECO on the top, release 1.3's spare stages on both levels and the 1,250 MHz grade's two levels from a clean checkout to GDS, the releases' chain and the grade's side by side, the hand-offs of all four, then `signoff run` on the seven configurations one at a time and the project's own target scripts on every layout (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make grade-bench` | The grade's testbench: a copy of `tb/` in `build/grade_bench/tb/` with `eco/grade_bench_case_name.patch` applied, so that the checks follow the case's own name and the grade's copies of `regmap` and `skew_range` run them; `ci-1250` and `make signoff` make it first |
| `make grade-layout`, `equivalence-1250` | The 1,250 MHz grade's two levels to GDS in `build/flow/acs_channel_1250/` and `build/flow/breezeway_acs_1250/`, and both placed netlists proved equal to their RTL |
| `make eco1-layout`, `eco1-synth`, `eco1-equivalence`, `eco1-changes` | Release 1.1: the ECO stage on the released top in `build/flow/breezeway_acs_eco1/`, the patched RTL copy synthesized with the release's settings and proved equal to the patched RTL, and the list of cells and nets that the ECO changed |
| `make handoff-eco1` | The release 1.1 views in `build/handoff_eco1/`, with the partition's as released and the ECO top's, read back as for release 1.0.1 |
| `make eco2-layout`, `eco2-changes`, `eco2-equivalence` | Release 1.3: the spare stages on the released partition (`build/flow/acs_channel_eco2/`) and on release 1.1's top with the spared partition's views (`build/flow/breezeway_acs_eco2/`), the cells and nets that they changed, and both netlists with spares proved equal to their RTL |
| `make spare-check`, `spare-pictures` | The spare check of both spare levels after its eight broken cases, and pictures of the placed spares with each group's reach and of the final layouts with each group marked (`build/flow/pictures/`) |
| `make handoff-eco2` | The release 1.3 views in `build/handoff_eco2/`, read back as for release 1.0.1, with the spares of each netlist counted against its final DEF |
| `make own-checks-eco2` | The project's own target scripts on both spare levels (`OWN_CHECKS_ECO2`), writing under `build/eco2_checks/`; `current-density-eco2` fails until both spare sign-offs have written their IR analysis |
| `make handoff-1250` | The 1,250 MHz grade's views in `build/handoff_1250/`, both levels from the grade's layouts and the SDC from its constraints, read back as for release 1.0.1 |
| `make exception-proofs` | The proof of each timing exception inside one clock on the final netlists, after three broken cases fail |
| `make current-density` | Current per strap, via and bump from the sign-off's IR analysis of the top, after three broken inputs fail |
| `make clock-figures-eco1` and the other targets in `OWN_CHECKS_ECO1` | The project's own target scripts on the release 1.1 ECO's layout (`build/flow/breezeway_acs_eco1`, or the folder given as `ECO1=`) with the release's partition, writing under `build/eco1_checks/` |
| `make own-checks-1250` | The project's own target scripts on the 1,250 MHz grade's layouts of both levels (`OWN_CHECKS_1250`, each check's target with `-1250`, and the floorplan checks `check-acs_channel_1250`, `check-breezeway_acs_1250` and `check-breezeway_acs_1250-final`), with release 1.1's memory clock pins beside the grade's, writing under `build/grade_checks/`; `current-density-1250` fails until the grade's sign-off has written its IR analysis |
| `make handoff` | The views for chip integration in `build/handoff/` with `MANIFEST.csv` (contents, SHA-256, commit): GDS (the top with its partitions merged in), LEF, Liberty at slow, fast and typical, netlist and the single SPEF of both levels, and standalone SDC of both modes, each read back by `make handoff-check` (`doc/integration.rst`) |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers in `rtl/common/` and the macro models in `rtl/models/` |
| `tb/`, `tests/` | The top-level testbench, its cases (`tests/cases/`, made by `tests/gen_cases.py`), the model's unit tests, the reset and scan benches |
| `model/` | The bit-exact reference model and the protocol models |
| `constraints/` | SDC of each level in the `func` and `shift` modes, for the release and for the 1,250 MHz grade (`*_1250.*.sdc`) |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and check scripts of each level, the release 1.1 ECO stage (`flow/breezeway_acs_eco1/`), the 1,250 MHz grade's settings (`flow/acs_channel_1250/`, `flow/breezeway_acs_1250/`), and the release 1.3 spare stages (`flow/acs_channel_eco2/`, `flow/breezeway_acs_eco2/`, `flow/spare_cells/`) |
| `eco/` | The release 1.1 RTL change and the grade's testbench change as patches, which make applies to copies of `rtl/` and `tb/` |
| `scripts/` | The project's own target checks (latency, Vt mix, clocks, Gray buses, flat timing, channel widths, exception proofs, spares, hand-off cell counts) and the bump plan |
| `signoff/` | Sign-off configurations, the locked limits and the bump feed points |
| `designs/` | Design descriptions of both levels, of the release 1.1 top and of the 1,250 MHz grade's levels for the sign-off |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, design review, protocol models, verification plan |
