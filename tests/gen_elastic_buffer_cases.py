#!/usr/bin/env python3
import argparse
import random
from dataclasses import replace
from pathlib import Path

import gen_cases as cases
from gen_cases import model

FOLDER = cases.ROOT / "tests" / "cases" / "elastic_buffer"

# one enabled channel, whose lanes stop right after the marker pair that completes its last block
CHANNEL = 1
LANE_STOP = cases.Run("lane_stop", seed=4201, blocks=4, delays=(0, 0, 9, 2, 0, 0, 0, 0), tail=0)
SHIFT = cases.Run("shift_idle_lanes", seed=4202, blocks=0)

# the product as released since 1.3.1, and the grade on release 1.1's RTL
VARIANTS = {
    "": (cases.RELEASE, model.RELEASES["1.3.1"].ctrl),
    "grade_1250": (cases.GRADES["1250"].clocks, model.CTRL_RESET),
}


def startup_writes(integration, ctrl):
    return (cases.startup_write(model.INTEG_ADDRESS, integration), cases.startup_write(model.CTRL_ADDRESS, ctrl))


def write_params(directory, clocks, run, words, results):
    params = [clocks.lane_ps, clocks.core_ps, clocks.apb_ps, 0, run.integration, 0, run.seed, words]
    params += [len(result.words_before_reset) for result in results]
    params += [len(result.words_after_reset) for result in results]
    cases.write_lines(directory / "params.hex", [f"{value:08x}" for value in params])


def write_events(directory, run, clocks):
    rows = cases.bench_events(run, clocks)
    words = [f"{len(rows):08x}"] + [f"{value:08x}" for row in rows for value in row]
    cases.write_lines(directory / "events.hex", words)


def write_lanes(directory, lanes, words):
    pad = model.LaneWord(0, 0, 0)
    for lane, stream in enumerate(lanes):
        stream = stream + [pad] * (words - len(stream))
        cases.write_lines(directory / f"lane{lane}.hex", [f"{word.encode():02x}" for word in stream])


# The lanes of the channel end on the marker of the block after the last, and the other lanes carry padding
# only, as long as the longer of the two. Each lane stops after its own last word (ends.hex).
def write_lane_stop(directory, run, clocks, ctrl_reset, lags):
    run = replace(run, events=startup_writes(run.integration, 1 << CHANNEL))
    built = cases.build_lanes(run, random.Random(run.seed))
    pad = model.LaneWord(0, 0, 0)
    lanes = []
    for lane, stream in enumerate(built):
        if lane // 2 == CHANNEL:
            last_marker = max(index for index, word in enumerate(stream) if word.marker)
            lanes.append(stream[:last_marker + 1])
        else:
            lanes.append([])
    words = max(len(stream) for stream in lanes)
    lanes = [stream or [pad] * words for stream in lanes]

    results = model.run(lanes, cases.model_events(run, clocks), lags, run.integration,
                        core_cycle_words=clocks.core_cycle_words, ctrl_reset=ctrl_reset)
    outcomes = "".join({"history": "H", "correlated": "C", "dropped": "x"}[block.outcome]
                       for block in results[CHANNEL].blocks)
    if outcomes != "H" + "C" * (run.blocks - 1):
        raise SystemExit(f"{run.name}: channel {CHANNEL} has blocks {outcomes}")
    if any(result.frames for result in results if result.channel != CHANNEL):
        raise SystemExit(f"{run.name}: a disabled channel sends frames")

    directory.mkdir(parents=True, exist_ok=True)
    write_lanes(directory, lanes, words)
    cases.write_lines(directory / "ends.hex", [f"{len(stream):08x}" for stream in lanes])
    for result in results:
        cases.write_lines(directory / f"frames{result.channel}.hex",
                          [f"{word:016x}" for word in result.words_before_reset + result.words_after_reset])
    write_events(directory, run, clocks)
    write_params(directory, clocks, run, words, results)
    offset = run.delays[2 * CHANNEL + 1] - run.delays[2 * CHANNEL]
    ends = " ".join(str(len(stream)) for stream in lanes[2 * CHANNEL:2 * CHANNEL + 2])
    return f"{run.name:17s} W={words} channel {CHANNEL} {outcomes}, lane offset {offset}, ends {ends}"


# No lane word is sent, since no lane clock runs before shift. One padding word fills each lane file.
def write_shift(directory, clocks):
    run = replace(SHIFT, events=startup_writes(SHIFT.integration, 0xF))
    directory.mkdir(parents=True, exist_ok=True)
    write_lanes(directory, [[] for _ in range(model.LANES)], 1)
    for channel in range(model.CHANNELS):
        cases.write_lines(directory / f"frames{channel}.hex", [])
    write_events(directory, run, clocks)
    params = [clocks.lane_ps, clocks.core_ps, clocks.apb_ps, 0, run.integration, 0, run.seed, 1] + [0] * 8
    cases.write_lines(directory / "params.hex", [f"{value:08x}" for value in params])
    return f"{run.name:17s} W=1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=FOLDER)
    parser.add_argument("--delays", type=int, nargs=2, metavar=("EVEN", "ODD"),
                        help="other delays of the channel's lanes, for the timing measurement")
    arguments = parser.parse_args()

    lane_stop = LANE_STOP
    if arguments.delays:
        delays = list(lane_stop.delays)
        delays[2 * CHANNEL:2 * CHANNEL + 2] = arguments.delays
        lane_stop = replace(lane_stop, delays=tuple(delays))

    lags = cases.package_lags()
    for variant, (clocks, ctrl_reset) in VARIANTS.items():
        out = arguments.out / variant
        label = variant or "product"
        print(f"{label:10s}", write_lane_stop(out / lane_stop.name, lane_stop, clocks, ctrl_reset, lags))
        print(f"{label:10s}", write_shift(out / SHIFT.name, clocks))


if __name__ == "__main__":
    main()
