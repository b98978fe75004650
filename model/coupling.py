"""Static coupling between the paths of a slot, through the lock-in and the unmixing arithmetic."""

import argparse
import os
import sys

import otc_model as otc

TEST_AMPLITUDE = 1000
ATTENUATED_EMITTER = 4
ATTENUATED_DETECTOR = 43
ATTENUATION = 0.8
WORST_ALLOWED = 0.001


def single_source_response(bins, tone=None, afe=otc.Afe()):
    """I and Q of every detector and bin for one tone alone, or the offset alone."""
    amplitudes = [[0] * otc.EMITTERS for _ in range(otc.DETECTORS)]
    offsets = [0] * otc.DETECTORS
    if tone is None:
        offsets = [TEST_AMPLITUDE] * otc.DETECTORS
    else:
        for d in range(otc.DETECTORS):
            amplitudes[d][tone] = TEST_AMPLITUDE
    return otc.demodulate_slot(amplitudes, offsets, 0, bins, afe=afe)


def path_amplitudes(response, d, settings):
    """Unmixed amplitude a of the eight paths of detector d, indexed by tone."""
    i_acc, q_acc = response
    amplitudes = [0] * otc.TONES
    for g, tones in enumerate(otc.tone_groups(settings.tone_bins)):
        values = otc.unmix([i_acc[d][t] for t in tones], [q_acc[d][t] for t in tones], settings.weights[g])
        for t, a in zip(tones, values):
            amplitudes[t] = a
    return amplitudes


def coupling_matrix(settings=otc.Settings(), afe=otc.Afe()):
    """worst[t][m]: largest |a| of path m over tone t's own, over all detectors, and where."""
    worst = [[(0.0, 0)] * otc.TONES for _ in range(otc.TONES)]
    for t in range(otc.TONES):
        response = single_source_response(settings.tone_bins, t, afe)
        for d in range(otc.DETECTORS):
            amplitudes = path_amplitudes(response, d, settings)
            for m in range(otc.TONES):
                ratio = abs(amplitudes[m]) / abs(amplitudes[t])
                if ratio > worst[t][m][0]:
                    worst[t][m] = (ratio, d)
    return worst


def offset_leakage(settings=otc.Settings(), afe=otc.Afe()):
    """Largest |a| of each path for an offset, over a tone of the same count on that path."""
    offset = single_source_response(settings.tone_bins, None, afe)
    leakage = []
    for m in range(otc.TONES):
        tone = single_source_response(settings.tone_bins, m, afe)
        leakage.append(max(abs(path_amplitudes(offset, d, settings)[m]) / abs(path_amplitudes(tone, d, settings)[m])
                           for d in range(otc.DETECTORS)))
    return leakage


def worst_pair(worst):
    """(ratio, detector, tone fed, path measured) of the largest coupling between two paths."""
    return max((worst[t][m][0], worst[t][m][1], t, m) for t in range(otc.TONES) for m in range(otc.TONES) if m != t)


# One attenuated path

def attenuated_path():
    slot, t = divmod(ATTENUATED_EMITTER, otc.TONES)
    c = otc.cross_edge_detectors(slot).index(ATTENUATED_DETECTOR)
    return otc.path_index(slot, t, c)


def attenuated_table(baseline_table):
    table = [list(row) for row in baseline_table]
    table[ATTENUATED_DETECTOR][ATTENUATED_EMITTER] = round(ATTENUATION * table[ATTENUATED_DETECTOR][ATTENUATED_EMITTER])
    return table, attenuated_path()


def same_slot_paths(p):
    """p first, then the paths of the same detector and slot on the other tones."""
    slot, rest = divmod(p, otc.PATHS_PER_SLOT)
    t, c = divmod(rest, 48)
    return [p] + [otc.path_index(slot, other, c) for other in range(otc.TONES) if other != t]


def table_lines(baseline_table, offsets, settings):
    bins = settings.tone_bins
    worst = coupling_matrix(settings)
    leakage = offset_leakage(settings)
    groups = otc.tone_groups(bins)
    lines = [
        "Static coupling between the paths of a slot after unmixing, in % of the interfering tone's own",
        "amplitude a, worst case over the 64 detectors (detector in brackets). Row: tone fed alone,",
        "column: path measured.",
        f"Group 0 holds tones {', '.join(map(str, groups[0]))} and group 1 tones {', '.join(map(str, groups[1]))}.",
        "",
        "tone (bin)  " + "".join(f"{f't{m} ({k})':>12}" for m, k in enumerate(bins)),
    ]
    for t, k in enumerate(bins):
        cells = []
        for m in range(otc.TONES):
            ratio, d = worst[t][m]
            cells.append(f"{'-':>12}" if m == t else f"{100 * ratio:7.3f} [{d:2d}]")
        lines.append(f"{f't{t} ({k})':<12}" + "".join(cells))
    largest, detector, fed, measured = worst_pair(worst)
    lines.append(f"{'offset':<12}" + "".join(f"{100 * value:12.3f}" for value in leakage))
    lines.append("")
    lines.append("The offset row gives the leakage of a DC level into each path, relative to a tone of the")
    lines.append("same count, from the rounding of COS34.")

    table, p = attenuated_table(baseline_table)
    before = otc.path_levels(baseline_table, offsets, settings)
    after = otc.path_levels(table, offsets, settings)
    paths = same_slot_paths(p)
    slot = p // otc.PATHS_PER_SLOT
    lines.append("")
    lines.append(f"Path {p} (emitter {ATTENUATED_EMITTER} to detector {ATTENUATED_DETECTOR}) at "
                 f"{round(100 * ATTENUATION)}% amplitude, one frame from the baseline records.")
    lines.append("D = baseline - L10, in 1/1024 of log2 power; move = D over the attenuated path's D.")
    lines.append("")
    lines.append(f"{'path':>6}{'emitter':>9}{'amplitude':>11}{'D':>8}{'move %':>9}")
    reference = before[p] - after[p]
    for path in paths:
        emitter = otc.TONES * slot + (path % otc.PATHS_PER_SLOT) // 48
        difference = before[path] - after[path]
        lines.append(f"{path:>6}{emitter:>9}{baseline_table[ATTENUATED_DETECTOR][emitter]:>11}"
                     f"{difference:>8}{100 * difference / reference:>9.2f}")
    lines.append("")
    lines.append(f"worst tone to tone: {100 * largest:.3f}% (tone {fed} on path {measured} at detector {detector}), "
                 f"limit {100 * WORST_ALLOWED:.1f}%")
    if largest > WORST_ALLOWED:
        raise ValueError(f"tone {fed} couples {100 * largest:.3f}% into path {measured}, over "
                         f"{100 * WORST_ALLOWED:.1f}%")
    return lines


def write_table(path, baseline_table, offsets, settings):
    lines = ["// generated by model/coupling.py, do not edit"] + table_lines(baseline_table, offsets, settings)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return lines


def main():
    import panel

    parser = argparse.ArgumentParser(description="coupling table of the default tone bins and weights")
    parser.add_argument("--write", metavar="FILE",
                        default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "coupling.txt"))
    arguments = parser.parse_args()
    try:
        lines = write_table(arguments.write, panel.amplitudes(), panel.offsets(), otc.Settings())
    except ValueError as error:
        print(f"COUPLING TABLE FAIL: {error}")
        return 1
    print("\n".join(lines[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
