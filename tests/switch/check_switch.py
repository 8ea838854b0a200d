#!/usr/bin/env python3
"""Verdict of the clock switch test from the bench's output, with the reference model."""

import argparse
import collections
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)
import front  # noqa: E402
import publish  # noqa: E402
import rls  # noqa: E402
from gen_switch_case import PULSE_LONGEST_PS, SETTINGS  # noqa: E402

WORDS_PER_FRAME = rls.PAIRS

# A switch aborts the frame in flight at the edge that takes the first sample after the pause, or
# at the edge before it when the request is seen in cal_clk ahead of the pause (clk_sb to clk_sa,
# or a synchronizer that catches the change one edge early). We allow one edge more.
ABORT_EDGES_EARLY = 2

# A level held this long is always followed (clock mux rules of the specification)
FOLLOW_PS = 300000

# FRAME_COUNT moves a few cycles after the frame's last sample
COUNT_LATENCY_PS = 1000000


# What the bench prints of each frame sent and of each select change
Frame = collections.namedtuple("Frame", "frame first last time start")
Window = collections.namedtuple("Window", "change time level held gap dec_high dec_low gd_high gd_low "
                                          "phase_sa phase_sb source")

# A window with no edge of that kind keeps the bench's starting value
NO_PULSE_PS = 1000000000


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def signed12(value):
    return value - 0x1000 if value & 0x800 else value


class Run:
    """What the bench printed."""

    def __init__(self, path):
        self.setup = None
        self.start_ps = None
        self.frames = []
        self.pauses = []        # (first edge after the pause, time, rise to rise)
        self.pause_lows = []
        self.counts = {"frames": [], "aborts": []}
        self.windows = []
        self.words = []
        self.clocks = None
        self.monitor = None
        self.final = None
        self.faults = []
        self.problems = []
        with open(path, errors="replace") as handle:
            for line in handle:
                if "clock monitor:" in line:
                    self.problems.append(" ".join(line.split()))
                else:
                    self.parse(line.split())

    def parse(self, fields):
        if not fields:
            return
        kind = fields[0]
        if kind == "WORD":
            self.words.append(int(fields[1], 16))
        elif kind == "FRAME":
            self.frames.append(Frame(*(int(value) for value in fields[1:6])))
        elif kind == "PAUSE":
            self.pauses.append(tuple(int(value) for value in fields[1:4]))
            self.pause_lows.append(int(fields[4]))
        elif kind == "COUNT":
            self.counts[fields[1]].append(tuple(int(value) for value in fields[2:6]))
        elif kind == "SELECT":
            self.windows.append(Window(*(int(value) for value in fields[1:12]), fields[12]))
        elif kind == "SETUP":
            self.setup = " ".join(fields[1:])
        elif kind == "START":
            self.start_ps = int(fields[1])
        elif kind == "CLOCKS":
            self.clocks = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
        elif kind == "MONITOR":
            self.monitor = dict(zip(fields[1::2], fields[2::2]))
        elif kind == "FINAL":
            self.final = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
        elif kind == "FAULT":
            self.faults.append(" ".join(fields[1:]))
        elif kind in ("RUNT", "TIMEOUT") or (len(fields) > 1 and fields[1] == "FAIL"):
            self.problems.append(" ".join(fields))


def load_pool(case, settings):
    chirp_len = settings["chirp_len"]
    frames = settings["pool_frames"]
    words = np.array(read_hex(os.path.join(case, "switch_samples.hex")), dtype=np.int64)
    shape = (frames, front.CHIRPS, chirp_len, front.RECEIVERS)
    value_i = np.vectorize(signed12)((words >> 12) & 0xFFF).reshape(shape)
    value_q = np.vectorize(signed12)(words & 0xFFF).reshape(shape)
    return value_i, value_q


def expected_words(order, pool, settings):
    """Published words of the completed frames, in the order they completed, after a restart."""
    value_i, value_q = pool
    forget_shift = settings["rls_cfg"] & 0xF
    noise_shift = (settings["rls_cfg"] >> 8) & 0x1F
    filters = rls.Filters(p0=settings["rls_p0"], forget_shift=forget_shift)
    words = []
    for frame in order:
        slot = frame % settings["pool_frames"]
        sums = front.correlate_frame(value_i[slot], value_q[slot], settings["tone1_step"],
                                     settings["tone2_step"])
        receivers = front.despread_frame(sums, noise_shift, settings["r_min"])
        values = [front.pair_values(receiver["rows"]) for receiver in receivers]
        noises = [receiver["weight"] for receiver in receivers]
        words.extend(publish.words(filters.frame(values, noises)))
    return words


def pause_lows(settings):
    """Shortest and longest time cal_clk stays low, for switches to clk_sb (0) and to clk_sa (1).

    The low time is the rise-to-rise gap, 3 to 4 periods of the new clock, less the last high
    phase of the old clock, half its period. At 75 MHz this gives 60 - 6.667 = 53.333 to
    80 - 6.667 = 73.333 ns to clk_sb and 40 - 10 = 30.0 to 53.333 - 10 = 43.333 ns to clk_sa, the
    table in Sumbawa-CAL interface, Clocks seen at the ports, which the clock monitor holds. At
    90 MHz the same rule gives 60 - 5.556 = 54.444 to 80 - 5.556 = 74.444 ns to clk_sb and
    33.333 - 10 = 23.333 to 44.444 - 10 = 34.444 ns to clk_sa. The limits allow 2 ps either way,
    as the gap does.
    """
    limits = {}
    for parity, new, old in ((0, "period_sb_ps", "period_sa_ps"), (1, "period_sa_ps", "period_sb_ps")):
        limits[parity] = (3 * settings[new] - (settings[old] + 1) // 2 - 2,
                          4 * settings[new] - settings[old] // 2 + 2)
    return limits


def fate(first, last, pauses):
    """'aborted', 'completed' or 'either' for a frame whose samples are taken at edges first..last."""
    either = False
    for edge, _, _ in pauses:
        early = edge - ABORT_EDGES_EARLY
        if first < early and last >= edge:
            return "aborted"
        if not (first >= edge or last < early):
            either = True
    return "either" if either else "completed"


def check(run, settings, pool):
    problems = list(run.problems)
    notes = {}
    limit_ps = settings["period_sa_ps"] // 2

    if run.setup is None or run.final is None or run.clocks is None:
        problems.append("the bench did not finish (no FINAL line)")
        return problems, notes

    # cal_clk pulses at dec_clk and gd_clk
    for clock in ("dec", "gd"):
        high = run.clocks[clock + "_high_ps"]
        low = run.clocks[clock + "_low_ps"]
        if high < limit_ps or low < limit_ps:
            problems.append("cal_clk pulse at %s_clk shorter than %d ps: high %d ps, low %d ps"
                            % (clock, limit_ps, high, low))

    # The clock monitor's result, and the pulse limit it was given: half the clk_sa period rounded
    # down, less 2 ps as in the top-level bench
    if run.monitor is None:
        problems.append("no result from the clock monitor")
    else:
        if run.monitor.get("failed") != "0":
            problems.append("clock monitor failed (%s)" % run.monitor.get("failed"))
        if run.monitor.get("rising_edges", "0") == "0":
            problems.append("the clock monitor saw no dec_clk edge")
        if run.monitor.get("min_pulse_ps") != str(limit_ps - 2):
            problems.append("clock monitor pulse limit %s ps, not %d ps"
                            % (run.monitor.get("min_pulse_ps"), limit_ps - 2))

    if len(run.windows) != settings["change_count"]:
        problems.append("%d select changes reported, %d planned" % (len(run.windows), settings["change_count"]))

    # Every pause is a switch: the source alternates from clk_sa, and a level held long enough
    # is followed.
    pause_times = [time for _, time, _ in run.pauses]
    for window in run.windows:
        end = window.time + window.held
        switches = sum(1 for pause in pause_times if pause <= end)
        expected = "clk_sb" if switches % 2 else "clk_sa"
        if window.source != expected:
            problems.append("change %d: %s at the end of its window after %d switches"
                            % (window.change, window.source, switches))
        if window.held >= FOLLOW_PS and window.source != ("clk_sb" if window.level else "clk_sa"):
            problems.append("change %d: level %d held %.1f ns was not followed"
                            % (window.change, window.level, window.held / 1000))

    # From the last rising edge of the old clock to the first of the new one: 3 to 4 periods of the
    # new clock, and cal_clk low for that less the old clock's high phase
    limits = pause_lows(settings)
    for index, ((_, time, gap), low) in enumerate(zip(run.pauses, run.pause_lows)):
        period = settings["period_sb_ps"] if index % 2 == 0 else settings["period_sa_ps"]
        if not 3 * period - 2 <= gap <= 4 * period + 2:
            problems.append("switch %d at %d ps: cal_clk gap %d ps, not 3 to 4 periods of %d ps"
                            % (index, time, gap, period))
        shortest, longest = limits[index % 2]
        if not shortest <= low <= longest:
            problems.append("switch %d at %d ps: cal_clk low %d ps, not %d to %d ps"
                            % (index, time, low, shortest, longest))

    # Which frames completed: each FRAME_COUNT step belongs to the frame that ended just before it
    completed = []
    for old, new, since, until in run.counts["frames"]:
        if new != old + 1:
            problems.append("FRAME_COUNT stepped from %d to %d within one poll" % (old, new))
            continue
        candidates = [item.frame for item in run.frames if since - COUNT_LATENCY_PS <= item.time <= until]
        if len(candidates) != 1:
            problems.append("FRAME_COUNT step %d to %d between %d and %d ps matches frames %s"
                            % (old, new, since, until, candidates))
            continue
        completed.append(candidates[0])
    if completed != sorted(set(completed)):
        problems.append("frames completed out of order: %s" % completed)

    # Only frames in flight at a switch were aborted, and every such frame was
    sent = [item.frame for item in run.frames]
    aborted = [frame for frame in sent if frame not in completed]
    ambiguous = 0
    for item in run.frames:
        outcome = fate(item.first, item.last, run.pauses)
        done = item.frame in completed
        if outcome == "either":
            ambiguous += 1
        elif outcome == "aborted" and done:
            problems.append("frame %d (edges %d to %d) completed across a switch" % (item.frame, item.first, item.last))
        elif outcome == "completed" and not done:
            problems.append("frame %d (edges %d to %d) aborted with no switch in flight"
                            % (item.frame, item.first, item.last))

    # Counters
    final = run.final
    if final["frames"] != len(completed):
        problems.append("FRAME_COUNT %d, %d completions seen" % (final["frames"], len(completed)))
    if final["aborts"] != len(aborted):
        problems.append("ABORT_COUNT %d, %d frames sent and not completed" % (final["aborts"], len(aborted)))
    if final["overruns"] != 0:
        problems.append("OVERRUN_COUNT %d" % final["overruns"])
    if final["published"] != final["frames"] * WORDS_PER_FRAME or len(run.words) != final["published"]:
        problems.append("%d gd words received, PUBLISH_COUNT %d, %d frames completed"
                        % (len(run.words), final["published"], final["frames"]))

    # Published words of exactly the completed frames, from the model
    expected = expected_words(completed, pool, settings)
    for index, (word, model) in enumerate(zip(run.words, expected)):
        if word != model:
            frame = completed[index // WORDS_PER_FRAME] if index // WORDS_PER_FRAME < len(completed) else None
            problems.append("gd word %d (frame %s, pair %d) is %016x, the model gives %016x"
                            % (index, frame, model >> 56, word, model))
            break
    if len(run.words) != len(expected):
        problems.append("%d gd words, the model gives %d" % (len(run.words), len(expected)))

    notes.update(completed=completed, aborted=aborted, ambiguous=ambiguous, words=len(expected))
    return problems, notes


def window_switches(run, windows):
    """Direction of the switches whose pause falls inside each select window."""
    labels = []
    count = 0
    for window in windows:
        label = []
        for _, pause, _ in run.pauses:
            if window.time <= pause < window.time + window.held:
                label.append("sb>sa" if count % 2 else "sa>sb")
                count += 1
        labels.append(" ".join(label) if label else "-")
    return labels


def switch_changes(run):
    """Index of the select change whose window holds each pause."""
    owners = []
    for _, pause, _ in run.pauses:
        owner = None
        for window in run.windows:
            if window.time <= pause < window.time + window.held:
                owner = window.change
        owners.append(owner)
    return owners


def nanoseconds(width_ps):
    return "-" if width_ps >= NO_PULSE_PS else "%.3f" % (width_ps / 1000)


def quarters(phases, period_ps):
    counts = [0, 0, 0, 0]
    for phase in phases:
        counts[min(3, 4 * (phase % period_ps) // period_ps)] += 1
    return ", ".join(str(count) for count in counts)


def report(path, run, settings, problems, notes, tool):
    widths = [window.held for window in run.windows if window.held <= PULSE_LONGEST_PS]
    lines = []
    lines.append("Clock switch test of sumbawa_cal on RTL")
    lines.append("")
    lines.append("seed                %d" % settings["seed"])
    lines.append("simulator           %s" % tool)
    lines.append("periods             clk_sa %.3f ns, clk_sb %.3f ns"
                 % (settings["period_sa_ps"] / 1000, settings["period_sb_ps"] / 1000))
    if widths:
        lines.append("select changes      %d, of which %d are pulses of %.3f to %.3f ns"
                     % (len(run.windows), len(widths), min(widths) / 1000, max(widths) / 1000))
    else:
        lines.append("select changes      %d, no pulses" % len(run.windows))
    if run.windows:
        lines.append("phase of changes    by quarter of the clk_sa period %s, of the clk_sb period %s"
                     % (quarters([window.phase_sa for window in run.windows], settings["period_sa_ps"]),
                        quarters([window.phase_sb for window in run.windows], settings["period_sb_ps"])))
    lines.append("switches            %d (pauses of cal_clk)" % len(run.pauses))
    for parity, name in ((0, "clk_sa to clk_sb"), (1, "clk_sb to clk_sa")):
        gaps = [gap for index, (_, _, gap) in enumerate(run.pauses) if index % 2 == parity]
        if gaps:
            lines.append("  %s  cal_clk gap %.3f to %.3f ns, last old rise to first new rise"
                         % (name, min(gaps) / 1000, max(gaps) / 1000))
            lows = [low for index, low in enumerate(run.pause_lows) if index % 2 == parity]
            shortest, longest = pause_lows(settings)[parity]
            lines.append("%18s  cal_clk low %.3f to %.3f ns (limits %.3f to %.3f ns)"
                         % ("", min(lows) / 1000, max(lows) / 1000, shortest / 1000, longest / 1000))
    if run.final is not None:
        lines.append("frames sent         %d of %d samples (chirp length %d), back to back"
                     % (run.final["frames_sent"], 256 * settings["chirp_len"], settings["chirp_len"]))
        lines.append("frames completed    %d (FRAME_COUNT %d)" % (len(notes.get("completed", [])), run.final["frames"]))
        lines.append("frames aborted      %d (ABORT_COUNT %d), %d near enough to a switch to go either way"
                     % (len(notes.get("aborted", [])), run.final["aborts"], notes.get("ambiguous", 0)))
        lines.append("gd words            %d received, %d from the reference model" % (len(run.words), notes.get("words", 0)))
        lines.append("simulated time      %.3f ms" % (run.final["end_ps"] / 1e9))
    if run.clocks is not None:
        for clock in ("dec", "gd"):
            lines.append("shortest cal_clk    high %.3f ns, low %.3f ns at %s_clk"
                         % (run.clocks[clock + "_high_ps"] / 1000, run.clocks[clock + "_low_ps"] / 1000, clock))
        lines.append("                    (limit %.3f ns, half the clk_sa period of %.3f ns at 1 ps resolution)"
                     % (settings["period_sa_ps"] // 2 / 1000, settings["period_sa_ps"] / 1000))
    if run.monitor is not None:
        lines.append("clock monitor       pulse limit %s ps, %s, failed %s"
                     % (run.monitor.get("min_pulse_ps"),
                        "pauses judged" if run.monitor.get("pause_check") == "1"
                        else "pauses not judged (75 MHz limits)", run.monitor.get("failed")))
    if run.faults:
        lines.append("injected fault      one sample sent twice in %d frames (%s)" % (len(run.faults), run.faults[0]))
    lines.append("")
    lines.append("Each change is listed with its phase after the last rise of clk_sa and of clk_sb, the time")
    lines.append("the new level was held, the switches whose pause fell before the next change, the longest")
    lines.append("cal_clk rise-to-rise gap and the shortest pulses at dec_clk and gd_clk until the next change.")
    lines.append("A dash marks a window too short to hold such a gap or pulse.")
    lines.append("")
    lines.append("%6s %14s %7s %7s %5s %12s  %-12s %8s %7s %7s %7s %7s %7s"
                 % ("change", "time_ns", "sa_ns", "sb_ns", "level", "held_ns", "switches", "gap_ns",
                    "dec_hi", "dec_lo", "gd_hi", "gd_lo", "source"))
    for window, label in zip(run.windows, window_switches(run, run.windows)):
        lines.append("%6d %14.3f %7.3f %7.3f %5d %12.3f  %-12s %8s %7s %7s %7s %7s %7s"
                     % (window.change, window.time / 1000, window.phase_sa / 1000, window.phase_sb / 1000,
                        window.level, window.held / 1000, label,
                        nanoseconds(window.gap) if window.gap else "-",
                        nanoseconds(window.dec_high), nanoseconds(window.dec_low), nanoseconds(window.gd_high),
                        nanoseconds(window.gd_low), window.source))
    lines.append("")
    lines.append("Each frame sent is listed with the edge that launched its first sample, the edge that took its")
    lines.append("last, its fate and, for an aborted frame, the select change whose switch fell inside it.")
    lines.append("")
    lines.append("%6s %14s %14s  %-10s %6s" % ("frame", "start_ns", "end_ns", "fate", "change"))
    completed = set(notes.get("completed", []))
    owners = switch_changes(run)
    for item in run.frames:
        cause = "-"
        if item.frame not in completed:
            causes = [owner for (edge, _, _), owner in zip(run.pauses, owners)
                      if item.first - ABORT_EDGES_EARLY <= edge <= item.last]
            cause = " ".join(str(owner) for owner in sorted(set(causes))) if causes else "?"
        lines.append("%6d %14.3f %14.3f  %-10s %6s" % (item.frame, item.start / 1000, item.time / 1000,
                                                       "completed" if item.frame in completed else "aborted",
                                                       cause))
    lines.append("")
    for problem in problems[:40]:
        lines.append("FAIL " + problem)
    if len(problems) > 40:
        lines.append("FAIL ... %d more" % (len(problems) - 40))
    verdict = "PASS" if not problems else "FAIL"
    lines.append("verdict: %s (%d changes, %d switches, %d frames completed, %d aborted, %d problems)"
                 % (verdict, len(run.windows), len(run.pauses), len(notes.get("completed", [])),
                    len(notes.get("aborted", [])), len(problems)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="the bench's printed output")
    parser.add_argument("--case", required=True, help="folder of the stimulus files")
    parser.add_argument("--log", required=True, help="the test log to write")
    parser.add_argument("--tool", default="unknown", help="simulator and version, for the log")
    args = parser.parse_args()

    settings = dict(zip(SETTINGS, read_hex(os.path.join(args.case, "switch_settings.hex"))))
    run = Run(args.output)
    pool = load_pool(args.case, settings)
    problems, notes = check(run, settings, pool)
    verdict = report(args.log, run, settings, problems, notes, args.tool)
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    header = lines[:lines.index("") + 1 + lines[lines.index("") + 1:].index("")]
    for line in header + [line for line in lines if line.startswith("FAIL")] + lines[-1:]:
        print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
