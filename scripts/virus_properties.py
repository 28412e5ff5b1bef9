#!/usr/bin/env python3
"""Data properties of a power virus case over its power window, from the reference model."""
import argparse
import copy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))
import aucuba_model as model  # noqa: E402
import make_cases  # noqa: E402

LANE = model.STRIPS_PER_LANE
GROUP = model.GROUP


def bits(value, width):
    return bin(value & ((1 << width) - 1)).count('1')


class WindowCase(make_cases.Case):
    """A case that keeps, for every frame sent inside the power window, the ADC
    codes, the values v, the thresholds, the pedestals read and the event
    record."""

    def __init__(self, *args, **options):
        super().__init__(*args, **options)
        self.measuring = False
        self.event = 0
        self.window = []

    def measure(self, on):
        super().measure(on)
        self.measuring = on

    def trigger(self, frame=None, accept=make_cases.ACCEPT_EXPECTED, **options):
        if self.measuring and frame is not None and accept != make_cases.ACCEPT_REFUSED:
            values = self.chip.frame_values(frame)
            thresholds = [model.threshold_value(entry) for entry in self.chip.threshold]
            pedestals = list(self.chip.pedestal)
            parts = copy.deepcopy(self.chip).process_frame(frame)
            record = model.event_record(self.event, parts)
            self.window.append((frame, values, thresholds, pedestals, record))
        super().trigger(frame, accept, **options)
        self.event = (self.event + 1) & 0xFFF


def window_of(name, fir_taps, seed):
    builder = make_cases.CASES[name]
    plain = make_cases.Case
    make_cases.Case = WindowCase
    try:
        case = builder(fir_taps, seed, model.RING_WORDS)
    finally:
        make_cases.Case = plain
    return case.window


def mean(values):
    return sum(values) / len(values) if values else float('nan')


def frame_properties(frame, values, thresholds):
    adc = []
    lane_adc = []
    neighbours = []
    apart = []
    value_bits = []
    excess_bits = []
    for lane in range(model.LANES):
        codes = frame[lane]
        v = values[lane]
        t = thresholds[lane * LANE:(lane + 1) * LANE]
        changes = [bits(codes[i] ^ codes[i + 1], 8) for i in range(LANE - 1)]
        adc += changes
        lane_adc.append(mean(changes))
        neighbours += [v[i] != v[i + 1] for i in range(LANE - 1)]
        for i in range(LANE):
            if i % GROUP + 4 >= GROUP:
                continue
            apart.append(v[i] != v[i + 4])
            value_bits.append(bits(v[i] ^ v[i + 4], 12))
            excess_bits.append(bits((v[i] - t[i]) ^ (v[i + 4] - t[i + 4]), 13))
    return {
        'adc_bits': mean(adc),
        'adc_all': all(count == 8 for count in adc),
        'lane_adc': lane_adc,
        'neighbours_differ': mean(neighbours),
        'apart_differ': mean(apart),
        'value_bits': mean(value_bits),
        'excess_bits': mean(excess_bits),
    }


def unit_proxies(window):
    """Bit changes that reach registers outside the delay lines, in the order
    the pipelines carry them. A pipeline takes lane A, then lane B of the
    same index, then the next index of lane A. The charge sums take every
    strip as a hit, so clusters start at every 16th strip."""
    samples = []
    pedestals = []
    charge = []
    bus = []
    previous_byte = None
    for _, values, _, pedestal, record in window:
        for pipe in range(2):
            lane_a, lane_b = values[2 * pipe], values[2 * pipe + 1]
            base_a, base_b = 2 * pipe * LANE, (2 * pipe + 1) * LANE
            order = []
            for i in range(LANE):
                order += [(lane_a[i], pedestal[base_a + i]), (lane_b[i], pedestal[base_b + i])]
            samples += [bits(x[0] ^ y[0], 12) for x, y in zip(order, order[1:])]
            pedestals += [bits(x[1] ^ y[1], 16) for x, y in zip(order, order[1:])]
            for v in (lane_a, lane_b):
                for first in range(0, LANE, model.MAX_CLUSTER):
                    total = v[first]
                    for i in range(first + 1, first + model.MAX_CLUSTER):
                        charge.append(bits(total ^ (total + v[i]), 17))
                        total += v[i]
        for word in record:
            for shift in (24, 16, 8, 0):
                byte = (word >> shift) & 0xFF
                if previous_byte is not None:
                    bus.append(bits(byte ^ previous_byte, 8))
                previous_byte = byte
    return [
        ('pipeline samples, bits of 12 per step', mean(samples)),
        ('pedestal reads, bits of 16 per step', mean(pedestals)),
        ('cluster charge sum, bits of 17 per strip', mean(charge)),
        ('readout bytes, bits of 8 per byte', mean(bus)),
    ]


def report(name, window):
    print(f'case {name}: {len(window)} frames in the power window')
    if not window:
        print('  no frame inside the power window')
        return False
    rows = [frame_properties(frame, values, thresholds) for frame, values, thresholds, _, _ in window]
    print(f'  {"frame":>5} {"adc_bits":>8} {"s,s+1":>6} {"s,s+4":>6} {"v_bits":>6} {"excess":>6}')
    for number, row in enumerate(rows):
        print(f'  {number:5d} {row["adc_bits"]:8.3f} {row["neighbours_differ"]:6.3f} '
              f'{row["apart_differ"]:6.3f} {row["value_bits"]:6.2f} {row["excess_bits"]:6.2f}')

    adc_ok = all(row['adc_all'] for row in rows)
    neighbours = min(row['neighbours_differ'] for row in rows)
    apart = min(row['apart_differ'] for row in rows)
    print('  window:')
    lanes = ', '.join(f'{mean([r["lane_adc"][lane] for r in rows]):.3f}' for lane in range(model.LANES))
    print(f'    ADC bit changes per sample, lanes 0 to 3: {lanes} of 8')
    print(f'    pairs (s, s+1) with different v: {mean([r["neighbours_differ"] for r in rows]):.4f} '
          f'(lowest frame {neighbours:.4f})')
    print(f'    pairs (s, s+4) in a group with different v: {mean([r["apart_differ"] for r in rows]):.4f} '
          f'(lowest frame {apart:.4f})')
    print(f'    bits changed from v(s) to v(s+4): {mean([r["value_bits"] for r in rows]):.2f} of 12 '
          f'(lowest frame {min(r["value_bits"] for r in rows):.2f})')
    print(f'    bits changed in the excess v - t: {mean([r["excess_bits"] for r in rows]):.2f} of 13 '
          f'(lowest frame {min(r["excess_bits"] for r in rows):.2f})')
    print('  other units (model estimate):')
    for label, value in unit_proxies(window):
        print(f'    {label}: {value:.2f}')

    failures = []
    if not adc_ok:
        failures.append('an ADC bit keeps its value between two samples')
    if neighbours < 1.0:
        failures.append('neighbouring strips with equal v')
    if apart < 1.0:
        failures.append('strips four apart with equal v')
    for failure in failures:
        print(f'  FAIL {failure}')
    if not failures:
        print('  PASS')
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', nargs='+', help='case names, as in make_cases.py')
    parser.add_argument('--fir-taps', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in make_cases.CASES]
    if unknown:
        parser.error('unknown case ' + ', '.join(unknown))
    passed = True
    for name in args.cases:
        passed &= report(name, window_of(name, args.fir_taps, args.seed))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
