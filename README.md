# Breezeway-ACS

Breezeway-ACS is the four-channel lag autocorrelator of a submillimeter
spectrometer chip, built in ASAP7 for a 1.125 GHz core clock. Each channel
takes one IF sub-band as two ADC lanes of valid-qualified 4-bit samples at
137.5 MHz, realigns them on their block markers, replays each 2,048-sample
block four times through 16 lag engines, and accumulates 512 lags in 32-bit
sums. The block is one hardened channel partition (`acs_channel`, four
single-port ring banks), placed four times, and a top level (`breezeway_acs`)
with the lag memories (16 two-port regfiles), dump control, an APB register
file and a 64-bit valid/ready readout.

![Layout of breezeway_acs](doc/images/breezeway_acs.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is kept in `doc/design_review.rst`.

## Status

The partition `acs_channel` is signed off: `signoff run signoff/acs_channel.toml
--record` gave SIGNOFF PASS at commit `5be7124` (run record
`runs/r04_partition_signoff.rst`). The top `breezeway_acs` is not signed off,
and so neither is the block. Its full run gave SIGNOFF PASS at commit `196181d`
with the grid fed over every M9 supply pin (`runs/r06_top_signoff.rst`), but
with feed points at the bump plan that its configuration now holds, the static
IR drop is 3.95% on VDD and 5.55% on VSS against its 2% share, and both rows
stand in `signoff/pending`. The project's own target scripts all pass on the
same layouts, which the flow of `b7e594e` built in a working tree whose stage
stamps match the committed inputs. A single `make signoff` from a clean
checkout has not been run yet. The RTL is frozen at 512 lags (`doc/plan.rst`).
The figures below come from those runs unless the row names another.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, setup and hold, `func` and `shift`, SS and FF with 5% OCV | 888.89 ps | partition: setup +20.3 ps, hold +9.9 ps; top: setup +57.5 ps, hold +9.8 ps; flat: setup +15.1 ps, hold +9.5 ps | met |
| Lane clocks, APB clock | 7.2727 ns, 10 ns | flat worst setup +3,319 ps (lanes), +4,711 ps (APB) | met |
| Core insertion | 595 ps | 480.5 ps SS, 337.0 ps FF (flat) | met |
| Core skew in a partition, block-wide | 80 ps, 100 ps | 42.1 ps; 54.6 ps SS, 62.8 ps FF (flat) | met |
| Lane insertion, skew | 350 ps, 80 ps | 105.7 ps, 6.0 ps (flat, SS) | met |
| Gray bus arrival spread, bit delay | 300 ps, 800 ps | 22.9 ps and 147.6 ps at SS, 10.5 ps and 67.5 ps at FF | met |
| Partial-sum latency | 7 cycles | 6 cycles (netlists) | met |
| Partition utilization | 52% | 52.6% after global placement | met |
| Top channels and gaps | 12 um | north 11.88, south 6.48, gaps 5.39 to 5.44 um | met |
| SLVT share per level | 25% | partition 4.2%, top 0.0% (final layouts) | met |
| Routing layers | M5; M7 with M8, M9 for power | partition M2 to M5, top signals up to M7 | met |
| Static IR drop per rail | 1% partition, 2% top | 0.53%; top 3.95% VDD and 5.55% VSS at the bump plan, 1.64% fed over every M9 pin | open at the top |
| DRC, LVS, router | clean | 0 markers beyond the stock blocks' rules, LVS and routing clean at both levels | met |
| Block cycles (bench figure) | 8,192 | 8,192 | met |
| Cells | 52,000 per partition, 28,000 top | 24,804 per partition, 9,860 top (synthesis); 109,040 placed in all | met |
| Bench | all runs | 10 of 10, coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20 | met |

Open items:

- The top's static IR drop at the bump plan (`scripts/bump_sources.py`: each
  rail every 50 um in two rows, 16 um pads) is 3.95% on VDD and 5.55% on VSS
  against 2%. The M8 and M9 grid needs more metal, or the chip a denser bump
  plan (`signoff/pending`).
- Ten surviving mutants over the two draws still need tests or the reasoning
  that they change no output (`runs/mutants.rst`).
- The top's clock share to the partition pins is 295 ps of its 300 ps.
- The single `make signoff` from a clean checkout.

## Building and testing

The required tools are the installed `signoff` command, which is the project's
sign-off, the EDA tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence, with their versions and the steps each one
runs), OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3.
`rumur` (a Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model unit tests, the bench with mutants, the reset simulation, synthesis of both levels, the partition through placement with its equivalence, floorplan, latency and scan checks, and the early sign-off of both levels |
| `make model` | The two protocol models in Murphi |
| `make layout` | Both levels to GDS |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own target scripts |
| `make handoff` | The views for chip integration in `build/handoff/`: GDS, netlist and SPEF of both levels, the partition's LEF and Liberty, and the SDC of both modes |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers in `rtl/common/` and the macro models in `rtl/models/` |
| `tb/`, `tests/` | The top-level testbench, its cases (`tests/cases/`, made by `tests/gen_cases.py`), the model's unit tests, the reset and scan benches |
| `model/` | The bit-exact reference model and the protocol models |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | Floorplan, pins, macros, power grid, scan, clock tree and check scripts of each level |
| `scripts/` | The project's own target checks (latency, Vt mix, clocks, Gray buses, flat timing, channel widths) and the bump plan |
| `signoff/` | Sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | Design descriptions of both levels for the sign-off |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, design review, protocol models, verification plan |
