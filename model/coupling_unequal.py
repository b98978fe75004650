"""Share of a touch on one path seen on another path of its detector, on the reference model."""

import argparse
import sys

import otc_model as otc
import panel

STRONG = 1000
TOUCH = 0.8
LIMIT = 0.01
FULL_SCALE = 4000
FULL_SCALE_WEAK = otc.SAMPLE_MAX - FULL_SCALE


def unit_responses(offsets, bins, afe):
    """I and Q of every detector and bin for each tone at amplitude 1, and for the offsets alone.

    The lock-in is linear below the sample and 32-bit limits, so any amplitudes give exactly the
    sum of these scaled responses.
    """
    tones = []
    for t in range(otc.TONES):
        table = [[0] * otc.EMITTERS for _ in range(otc.DETECTORS)]
        for d in range(otc.DETECTORS):
            table[d][t] = 1
        tones.append(otc.demodulate_slot(table, [0] * otc.DETECTORS, 0, bins, afe=afe))
    silent = [[0] * otc.EMITTERS for _ in range(otc.DETECTORS)]
    return tones, otc.demodulate_slot(silent, offsets, 0, bins, afe=afe)


def detector_levels(responses, d, amplitudes, settings):
    """L10 of the detector's eight paths, and its largest |I, Q >>> 10| and |a| before the clamps."""
    tones, offset = responses
    i_values = [offset[0][d][m] + sum(a * tones[t][0][d][m] for t, a in amplitudes.items()) for m in range(otc.TONES)]
    q_values = [offset[1][d][m] + sum(a * tones[t][1][d][m] for t, a in amplitudes.items()) for m in range(otc.TONES)]
    levels = [0] * otc.TONES
    largest_a = 0
    for g, group in enumerate(otc.tone_groups(settings.tone_bins)):
        sums = otc.unmix_sums([i_values[t] for t in group], [q_values[t] for t in group], settings.weights[g])
        for t, value in zip(group, sums):
            levels[t] = otc.path_level(otc.sat18(value))
            largest_a = max(largest_a, abs(value))
    largest_iq = max(abs(value >> 10) for value in i_values + q_values)
    return levels, largest_iq, largest_a


def share(responses, d, touched, other, amplitudes, settings):
    """The other path's change over the touched path's change in L10, and the largest values."""
    touched_amplitudes = dict(amplitudes)
    touched_amplitudes[touched] = round(TOUCH * amplitudes[touched])
    before, iq_before, a_before = detector_levels(responses, d, amplitudes, settings)
    after, iq_after, a_after = detector_levels(responses, d, touched_amplitudes, settings)
    touched_change = before[touched] - after[touched]
    if touched_change <= 0:
        return None, max(iq_before, iq_after), max(a_before, a_after)
    return (before[other] - after[other]) / touched_change, max(iq_before, iq_after), max(a_before, a_after)


def frame_changes(offsets, settings, afe, d, touched, other, amplitudes):
    """The same two changes from the model's frame arithmetic, the rest of the panel at rest."""
    slot = next(s for s in range(otc.SLOTS) if d in otc.cross_edge_detectors(s))
    c = otc.cross_edge_detectors(slot).index(d)
    changes = []
    for scale in (1, TOUCH):
        table = panel.amplitudes()
        for t in range(otc.TONES):
            table[d][otc.TONES * slot + t] = 0
        for t, a in amplitudes.items():
            table[d][otc.TONES * slot + t] = round(scale * a) if t == touched else a
        levels = otc.path_levels(table, offsets, settings, afe)
        changes.append([levels[otc.path_index(slot, t, c)] for t in (touched, other)])
    return [a - b for a, b in zip(*changes)]


def cases(ratios):
    """(name, amplitudes, touched, other, offsets zero) of every ordered pair of a detector's paths."""
    for ratio in ratios:
        for strong in range(otc.TONES):
            for weak in range(otc.TONES):
                if weak != strong:
                    yield f"{ratio} to 1", {strong: STRONG, weak: round(STRONG / ratio)}, strong, weak, False


def full_scale_cases(bins):
    for group in otc.tone_groups(bins):
        for strong in group:
            for weak in group:
                if weak != strong:
                    yield "full scale", {strong: FULL_SCALE, weak: FULL_SCALE_WEAK}, weak, strong, True


def main():
    parser = argparse.ArgumentParser(description="share of a touch on one path seen on the other paths of its "
                                                 "detector, at 4 to 1, 1 to 1 and a tone at the ADC's full scale")
    parser.add_argument("--drive", choices=otc.DRIVES, default="1.1", help="emitter drive of the AFE")
    parser.add_argument("--lag", type=int, choices=(0, 1), action="append",
                        help="AFE sampling lag in cycles (default: both)")
    parser.add_argument("--weights", choices=("default", "identity"), default="default")
    arguments = parser.parse_args()

    lags = sorted(set(arguments.lag or (0, 1)))
    weights = otc.DEFAULT_WEIGHTS if arguments.weights == "default" else otc.IDENTITY_WEIGHTS
    settings = otc.Settings(weights=weights)
    offsets = panel.offsets()
    if max(offsets) + 2 * STRONG > otc.SAMPLE_MAX:
        print("COUPLING UNEQUAL FAIL: the test amplitudes clip the AFE samples")
        return 1

    print(f"Drive {arguments.drive}, {arguments.weights} weights. A touch takes one path to "
          f"{round(100 * TOUCH)}% amplitude; the share is another path's change in L10 over the touched one's,")
    print("over every detector and ordered pair of the detector's paths, the other paths dark. Full scale: a tone "
          f"at {FULL_SCALE} and a path of its group at {FULL_SCALE_WEAK}, the weak one touched, no offset.")
    print("")
    print(f"{'case':<12}{'lag':>4}{'largest %':>11}{'where':>22}{'most negative %':>17}{'where':>22}")

    worst = None
    problems = {}
    largest_iq = 0
    largest_a = 0
    for lag in lags:
        afe = otc.Afe(arguments.drive, lag)
        responses = unit_responses(offsets, settings.tone_bins, afe)
        zero = [[0] * otc.TONES for _ in range(otc.DETECTORS)]
        silent = (responses[0], (zero, zero))
        results = {}
        for name, amplitudes, touched, other, dark in list(cases((4, 1))) + list(full_scale_cases(settings.tone_bins)):
            for d in range(otc.DETECTORS):
                value, iq, amplitude = share(silent if dark else responses, d, touched, other, amplitudes, settings)
                where = (name, lag, d, touched, other, amplitudes)
                if dark:
                    largest_iq = max(largest_iq, iq)
                    largest_a = max(largest_a, amplitude)
                if max(iq, amplitude) >= otc.IQ_MAX:
                    problems.setdefault("saturation", f"a value saturates ({name}, lag {lag}, detector {d})")
                if value is None:
                    problems.setdefault("touch", f"the touch did not lower t{touched} ({name}, lag {lag}, detector {d})")
                    continue
                results.setdefault(name, []).append((value, where))
                if worst is None or abs(value) > abs(worst[0]):
                    worst = (value, where)
        for name, values in results.items():
            high = max(values, key=lambda item: item[0])
            low = min(values, key=lambda item: item[0])
            print(f"{name:<12}{lag:>4}{100 * high[0]:>11.2f}{f'd {high[1][2]}, t{high[1][3]} on t{high[1][4]}':>22}"
                  f"{100 * low[0]:>17.2f}{f'd {low[1][2]}, t{low[1][3]} on t{low[1][4]}':>22}")

    # The superposed levels must equal the model's own frame arithmetic on the worst case.
    value, (name, lag, d, touched, other, amplitudes) = worst
    frame_offsets = list(offsets)
    if name == "full scale":
        frame_offsets[d] = 0
    superposed = share(unit_responses(frame_offsets, settings.tone_bins, otc.Afe(arguments.drive, lag)), d, touched,
                       other, amplitudes, settings)[0]
    changes = frame_changes(frame_offsets, settings, otc.Afe(arguments.drive, lag), d, touched, other, amplitudes)
    if changes[0] <= 0 or changes[1] / changes[0] != superposed:
        problems["superposition"] = f"the superposed share differs from the frame's changes {changes}"

    print("")
    print(f"full scale: largest |I, Q >>> 10| {largest_iq}, largest |a| {largest_a}, of {otc.IQ_MAX}")
    if abs(value) > LIMIT:
        problems["share"] = f"share outside +-{100 * LIMIT:.0f}%"
    verdict = "FAIL" if problems else "PASS"
    amplitude_text = " and ".join(f"t{t} at {a}" for t, a in amplitudes.items())
    print(f"COUPLING UNEQUAL {verdict}: worst share {100 * value:+.2f}% ({name}, lag {lag}, detector {d}, "
          f"{amplitude_text}, t{touched} touched, seen on t{other}), limit +-{100 * LIMIT:.0f}%"
          + "".join(f"; {problem}" for problem in problems.values()))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
