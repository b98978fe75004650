"""Coupling between two paths of one detector at unequal strengths, through the lock-in's own arithmetic."""

import argparse
import sys

import otc_model as otc
import coupling
import panel

STRONG = 1000
RATIO = 4
TOUCH = 0.8


def fail(message):
    print(f"PROBE FAIL: {message}")
    sys.exit(1)


def level(i_value, q_value):
    """L10 as the path processor computes it."""
    return 4 * otc.log2_power(otc.power(otc.iq16(i_value), otc.iq16(q_value)))


def unit_responses(offsets, bins):
    """I and Q of every detector and bin for each tone at amplitude 1, and for the offsets alone.

    The lock-in is linear below the sample and 32-bit limits, so any amplitudes give exactly the
    sum of these scaled responses.
    """
    tones = []
    for t in range(otc.TONES):
        table = [[0] * otc.EMITTERS for _ in range(otc.DETECTORS)]
        for d in range(otc.DETECTORS):
            table[d][t] = 1
        tones.append(otc.demodulate_slot(table, [0] * otc.DETECTORS, 0, bins))
    silent = [[0] * otc.EMITTERS for _ in range(otc.DETECTORS)]
    return tones, otc.demodulate_slot(silent, offsets, 0, bins)


def pair_levels(responses, d, strong, weak, amplitudes):
    """L10 of the strong and the weak path for the two amplitudes, the detector's other tones dark."""
    tones, offset = responses
    levels = []
    for m in (strong, weak):
        i_value = offset[0][d][m] + sum(a * tones[t][0][d][m] for t, a in zip((strong, weak), amplitudes))
        q_value = offset[1][d][m] + sum(a * tones[t][1][d][m] for t, a in zip((strong, weak), amplitudes))
        if max(abs(i_value >> 10), abs(q_value >> 10)) > 32767:
            fail(f"I or Q of detector {d} bin {m} saturates at amplitudes {amplitudes}")
        levels.append(level(i_value, q_value))
    return levels


def share(responses, d, strong, weak, ratio):
    """Weak path's change over the strong path's change in L10 when the strong one is touched."""
    weak_amplitude = round(STRONG / ratio)
    before = pair_levels(responses, d, strong, weak, (STRONG, weak_amplitude))
    after = pair_levels(responses, d, strong, weak, (round(TOUCH * STRONG), weak_amplitude))
    strong_change = before[0] - after[0]
    weak_change = before[1] - after[1]
    if strong_change <= 0:
        fail(f"the touch did not lower the strong path (detector {d}, tones {strong} and {weak})")
    return weak_change / strong_change, strong_change, weak_change, before


def model_levels(offsets, settings, d, strong, weak, amplitudes):
    """The same two levels from the model's own frame arithmetic, on the panel at rest."""
    slot = next(s for s in range(otc.SLOTS) if d in otc.cross_edge_detectors(s))
    table = panel.amplitudes()
    for t in range(otc.TONES):
        table[d][otc.TONES * slot + t] = 0
    table[d][otc.TONES * slot + strong] = amplitudes[0]
    table[d][otc.TONES * slot + weak] = amplitudes[1]
    levels = otc.path_levels(table, offsets, settings)
    c = otc.cross_edge_detectors(slot).index(d)
    paths = [otc.path_index(slot, strong, c), otc.path_index(slot, weak, c)]
    return [levels[p] for p in paths], paths


def main():
    parser = argparse.ArgumentParser(description="share of a touch on a strong path seen on a weaker path of its detector")
    parser.add_argument("--ratio", type=int, default=RATIO, help="strong path amplitude over the weak one's")
    arguments = parser.parse_args()
    if arguments.ratio < 1:
        fail("the ratio must be 1 or more")

    settings = otc.Settings()
    bins = settings.tone_bins
    offsets = panel.offsets()
    if max(offsets) + STRONG + STRONG > otc.SAMPLE_MAX:
        fail("the test amplitudes clip the AFE samples")
    responses = unit_responses(offsets, bins)

    # named pair: the worst of the coupling table
    worst = coupling.coupling_matrix(bins)
    _ratio, strong, weak, d = max((worst[t][m][0], t, m, worst[t][m][1])
                                  for t in range(otc.TONES) for m in range(otc.TONES) if m != t)
    weak_amplitude = round(STRONG / arguments.ratio)
    named, strong_change, weak_change, before = share(responses, d, strong, weak, arguments.ratio)
    checked, paths = model_levels(offsets, settings, d, strong, weak, (STRONG, weak_amplitude))
    touched, _paths = model_levels(offsets, settings, d, strong, weak, (round(TOUCH * STRONG), weak_amplitude))
    if checked != before or [a - b for a, b in zip(checked, touched)] != [strong_change, weak_change]:
        fail(f"superposed levels {before} differ from the model's frame levels {checked}")

    print(f"Detector {d}, tone {strong} (bin {bins[strong]}) at {STRONG} and tone {weak} (bin {bins[weak]}) at "
          f"{weak_amplitude} ({arguments.ratio} to 1), the detector's other tones dark.")
    print(f"Tone {strong} is touched to {round(100 * TOUCH)}% amplitude. Changes in L10 (1/1024 of log2 power):")
    print("")
    print(f"{'path':>6}{'tone':>6}{'amplitude':>11}{'L10':>8}{'change':>8}{'share %':>9}")
    print(f"{paths[0]:>6}{strong:>6}{STRONG:>11}{before[0]:>8}{strong_change:>8}{100.0:>9.2f}")
    print(f"{paths[1]:>6}{weak:>6}{weak_amplitude:>11}{before[1]:>8}{weak_change:>8}{100 * named:>9.2f}")

    # every detector and ordered tone pair
    print("")
    print("Every detector and ordered tone pair, share of the weak path's change in the touched one's:")
    print("")
    print(f"{'ratio':>7}{'largest %':>11}{'where':>20}{'most negative %':>17}{'where':>20}")
    for ratio in sorted({1, arguments.ratio}):
        results = [(share(responses, detector, s, w, ratio)[0], detector, s, w)
                   for detector in range(otc.DETECTORS) for s in range(otc.TONES) for w in range(otc.TONES) if s != w]
        high = max(results)
        low = min(results)
        print(f"{f'{ratio} to 1':>7}{100 * high[0]:>11.2f}{f'd {high[1]}, t{high[2]} on t{high[3]}':>20}"
              f"{100 * low[0]:>17.2f}{f'd {low[1]}, t{low[2]} on t{low[3]}':>20}")
    print("")
    print(f"PROBE DONE: at {arguments.ratio} to 1 the weak path moves by {100 * named:.1f}% of the touched path's "
          f"change on the worst pair of the coupling table, and by {100 * low[0]:.1f}% to {100 * high[0]:.1f}% "
          "over every detector and pair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
