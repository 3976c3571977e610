# ============================================================================
# gen_cases.py           Test case generator for the pmi testbench
# ============================================================================

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numerics
import pmi_model as pm

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')

ALL_HYPOTHESES = (1 << 96) - 1

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

def unitary(rng):
    z = rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))
    q, r = np.linalg.qr(z)
    return q * (np.diag(r) / np.abs(np.diag(r)))


def channel(rng, length, condition_db=0.0, taps=3, spread=0.08, peak=8192.0):
    """Frequency-selective 4x4 Rayleigh channel, H[t][r][p] as complex ints,
    with its largest component at peak."""
    gains = rng.standard_normal((taps, 4, 4)) + 1j * rng.standard_normal((taps, 4, 4))
    power = np.exp(-np.arange(taps))
    delays = rng.uniform(0.0, spread, taps)
    tones = np.arange(length)[:, None]
    phase = np.sqrt(power / power.sum()) * np.exp(-2j * np.pi * tones * delays)
    h = np.einsum('tk,kij->tij', phase, gains)

    # Eigenvalue spread across the transmit ports
    basis = unitary(rng)
    spread_amplitude = 10.0 ** (-condition_db / 20.0 * np.arange(4) / 3.0)
    h = h @ (basis @ np.diag(spread_amplitude) @ basis.conj().T)

    h *= peak / max(np.abs(h.real).max(), np.abs(h.imag).max())
    re = np.clip(np.rint(h.real), -32768, 32767)
    im = np.clip(np.rint(h.imag), -32768, 32767)
    return re + 1j * im


def zero_channel(length):
    return np.zeros((length, 4, 4), dtype=complex)


def pack_row(row):
    data = 0
    for p in range(4):
        re = int(row[p].real) & 0xFFFF
        im = int(row[p].imag) & 0xFFFF
        data |= (re << (32 * p)) | (im << (32 * p + 16))
    return data


# ----------------------------------------------------------------------------
# Floating-point capacity for choosing channels and noise
# ----------------------------------------------------------------------------

PRECODERS = [np.exp(1j * np.pi * np.array(numerics.codebook(h)['phases']).T / 4.0)
             for h in range(96)]


def float_capacity(h, noise, hypotheses=range(96)):
    """Sum over estimates and layers of log2(1 + SINR) per hypothesis, in bits.

    Each layer is clamped at 255/32 bits as in the lane."""
    cov = np.conj(np.transpose(h, (0, 2, 1))) @ h / 1024.0
    result = {}
    for hyp in hypotheses:
        w = PRECODERS[hyp]
        rank = w.shape[1]
        load = 4.0 * rank * noise
        a = np.conj(w.T) @ cov @ w + load * np.eye(rank)
        inverse_diag = np.real(np.diagonal(np.linalg.inv(a), axis1=1, axis2=2))
        result[hyp] = float(np.sum(np.minimum(-np.log2(load * inverse_diag), 255.0 / 32.0)))
    return result


def best_per_rank(capacity):
    best = {}
    for hyp, value in capacity.items():
        rank = numerics.codebook(hyp)['rank']
        best[rank] = max(best.get(rank, 0.0), value)
    return best


def mask_of(hypotheses):
    mask = 0
    for hyp in hypotheses:
        mask |= 1 << hyp
    return mask


def group_mask(*hypotheses):
    return mask_of(h for hyp in hypotheses for h in pm.group_members(hyp))


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name):
        self.name = name
        self.commands = []
        self.model = pm.PmiModel()

    def add(self, command):
        self.model.feed(command)
        self.commands.append(command)

    def word(self, tone, row, data, last=False):
        self.add(pm.est_command(tone, row, data, last))

    def words(self, h, start=0, stop=None, last=True):
        """Estimates start to stop - 1, est_last on the channel's final row."""
        stop = len(h) if stop is None else stop
        for t in range(start, stop):
            for r in range(4):
                self.word(t, r, pack_row(h[t][r]), last and t == len(h) - 1 and r == 3)

    def report(self, h, setup, lead=2):
        """One report with setup() run after its first lead words, far enough
        from the previous close for the writes to apply to this report."""
        for index in range(lead):
            t, r = divmod(index, 4)
            self.word(t, r, pack_row(h[t][r]))
        self.wait(200)
        setup()
        for index in range(lead, 4 * len(h)):
            t, r = divmod(index, 4)
            self.word(t, r, pack_row(h[t][r]), t == len(h) - 1 and r == 3)

    def wait(self, cycles):
        self.add((pm.OP_WAIT, cycles))

    def drain(self):
        self.add((pm.OP_DRAIN, len(self.model.reports)))

    def core_reset(self, cycles):
        self.add((pm.OP_CRST, cycles))

    def ring_reset(self, cycles, background=False):
        self.add((pm.OP_RRST, (int(background) << 16) | cycles))

    def south(self, report):
        self.add((pm.OP_SOUTH, report))

    def frame(self, frame):
        self.add((pm.OP_RING, frame))

    def write(self, address, value, hop=0, spare=0):
        self.frame(pm.ring_frame(0, hop, address, value, spare))

    def read(self, address, hop=0, spare=0):
        self.frame(pm.ring_frame(1, hop, address, 0, spare))

    def configure(self, enable=1, carrier=None, size=None, first=None, noise=None, mask=None):
        """Staged writes, then the COMMIT that makes them apply."""
        if carrier is not None:
            self.write(pm.ADDR_CONTROL, enable | (carrier << 4))
        if size is not None:
            self.write(pm.ADDR_SUBBAND, size | (first << 8))
        if noise is not None:
            self.write(pm.ADDR_NOISE, noise)
        if mask is not None:
            self.write(pm.ADDR_MASK0, mask & 0xFFFFFFFF)
            self.write(pm.ADDR_MASK1, (mask >> 32) & 0xFFFFFFFF)
            self.write(pm.ADDR_MASK2, (mask >> 64) & 0xFFFFFFFF)
        self.commit()

    def commit(self, data=0):
        self.write(pm.ADDR_COMMIT, data)

    # The 200 cycles of the DRAIN cover the status lag of 128 cycles
    def read_status(self):
        self.drain()
        self.read(pm.ADDR_STATUS)
        self.read(pm.ADDR_STATUS1)

    def read_all(self):
        for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x0F):
            self.read(address)

    def finish(self, directory):
        self.add((pm.OP_END, 0))
        os.makedirs(directory, exist_ok=True)
        base = os.path.join(directory, self.name)
        with open(base + '.stim.hex', 'w') as handle:
            handle.writelines(pm.encode(command) + '\n' for command in self.commands)
        with open(base + '.expect.hex', 'w') as handle:
            handle.writelines('%016x\n' % report for report in self.model.reports)
        with open(base + '.ring.hex', 'w') as handle:
            handle.writelines('%012x\n' % frame for frame in self.model.frames)
        return self


def require(condition, message):
    if not condition:
        raise SystemExit('gen_cases: ' + message)


def pick_channel(rng, length, condition_db, noise, rank, peak=8192.0, tries=200):
    for _ in range(tries):
        h = channel(rng, length, condition_db, peak=peak)
        best = best_per_rank(float_capacity(h, noise))
        if max(best, key=best.get) == rank:
            return h
    raise SystemExit('gen_cases: no rank %d channel at %.0f dB' % (rank, condition_db))


def ties(record):
    top = record['wideband'][record['best']]
    return sum(value == top for value in record['wideband'].values())


def random_mask(rng, count, groups=()):
    mask = mask_of(rng.choice(96, count, replace=False).tolist())
    return mask | group_mask(*groups)


def random_report(rng):
    return int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 2)) << 63)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_short(directory):
    rng = np.random.default_rng(1)
    case = Case('short')
    case.words(channel(rng, 8, 10.0))
    return case.finish(directory)


def case_workload(directory):
    rng = np.random.default_rng(2)
    noise = 32
    case = Case('workload')
    case.configure(noise=noise)

    # The rank 1 report is a weak channel so that its MI stays below the clamp
    for rank, condition_db, peak in ((4, 0.0, 8192.0), (2, 40.0, 8192.0), (1, 40.0, 1024.0)):
        case.words(pick_channel(rng, 137, condition_db, noise, rank, peak))
    case.drain()

    records = case.model.records
    ranks = [record['rank'] for record in records]
    require(ranks == [4, 2, 1], 'workload ranks are %s' % ranks)
    require(len(set(record['best'] for record in records)) == 3, 'workload best hypotheses repeat')
    require(all(ties(record) <= 2 for record in records), 'workload best hypothesis is a tie')
    return case.finish(directory)


def case_config(directory):
    rng = np.random.default_rng(3)
    case = Case('config')
    plans = [
        # length  carrier size first noise  mask                                    zero
        (137,     1,      2,   8,    1024,  random_mask(rng, 40, (5, 42, 70)),      False),
        (53,      2,      1,   3,    300,   random_mask(rng, 40),                   False),
        (1,       3,      3,   0,    2000,  mask_of(range(37, 64)),                 True),
        (100,     0,      3,   20,   4096,  0,                                      False),
        (16,      1,      2,   5,    700,   mask_of([77]),                          False),
        (60,      2,      0,   1,    150,   random_mask(rng, 20, (16, 50, 84)),     False),
        (25,      3,      1,   4,    6000,  random_mask(rng, 48),                   False),
    ]
    for index, (length, carrier, size, first, noise, mask, zero) in enumerate(plans):
        if zero:
            h = zero_channel(length)
        else:
            h = channel(rng, length, float(rng.uniform(0.0, 30.0)))

        def setup(carrier=carrier, size=size, first=first, noise=noise, mask=mask):
            case.configure(carrier=carrier, size=size, first=first, noise=noise, mask=mask)

        if index == 0:
            setup()
            case.words(h)
        else:
            case.report(h, setup, lead=min(8, 4 * length - 2))
    case.drain()

    records = case.model.records
    require(records[2]['best'] == 37 and records[2]['i2'] == [1], 'zero channel report')
    require(records[3]['empty'], 'empty-mask report')
    require(records[4]['best'] == 77, 'one-bit mask report')
    return case.finish(directory)


def case_subbands(directory):
    rng = np.random.default_rng(4)
    case = Case('subbands')
    plans = [
        # size first  offset (RB)
        (2,    8),    # 0
        (2,    5),    # 6
        (2,    1),    # 14
        (0,    2),    # 0
        (1,    1),    # 6
        (3,    13),   # 6
        (3,    9),    # 14
    ]
    noise = 1024
    for index, (size, first) in enumerate(plans):
        mask = group_mask(int(rng.integers(0, 32)), int(rng.integers(32, 64)), int(rng.integers(64, 96)))
        h = channel(rng, 137, float(rng.uniform(0.0, 20.0)))

        def setup(carrier=index % 4, size=size, first=first, mask=mask):
            case.configure(carrier=carrier, size=size, first=first, noise=noise, mask=mask)

        if index == 0:
            setup()
            case.words(h)
        else:
            case.report(h, setup)
    case.read_status()

    counts = [record['subbands'] for record in case.model.records]
    require(counts == [18, 18, 18, 19, 19, 9, 9], 'subband counts %s' % counts)
    return case.finish(directory)


def close_ranks(rng, length, lower, upper, tries=200):
    """A channel and noise where ranks lower and upper tie, and the best
    hypotheses of ranks 2, 3 and 4 are within 1 dB in capacity."""
    for _ in range(tries):
        h = channel(rng, length, float(rng.uniform(0.0, 12.0)))
        low, high = 16.0, 65536.0
        for _ in range(40):
            noise = np.sqrt(low * high)
            best = best_per_rank(float_capacity(h, noise))
            if best[upper] > best[lower]:
                low = noise
            else:
                high = noise
        noise = int(round(noise))
        best = best_per_rank(float_capacity(h, noise))
        values = [best[2], best[3], best[4]]
        spread_db = 10.0 * np.log10(max(values) / min(values))
        if spread_db <= 1.0:
            return h, noise, spread_db
    raise SystemExit('gen_cases: no channel with ranks 2 to 4 within 1 dB')


def case_ranks(directory):
    rng = np.random.default_rng(5)
    case = Case('ranks')
    case.spreads = []
    for index, (lower, upper) in enumerate(((2, 4), (2, 3), (3, 4))):
        h, noise, spread_db = close_ranks(rng, 24, lower, upper)
        case.spreads.append(spread_db)
        if index == 0:
            case.configure(noise=noise)
            case.words(h)
        else:
            case.report(h, lambda noise=noise: case.configure(noise=noise))
    case.drain()
    return case.finish(directory)


def case_framing(directory):
    rng = np.random.default_rng(6)
    case = Case('framing')
    case.configure(carrier=1, size=2, first=8, noise=1024, mask=group_mask(9, 40, 66))

    # Last word at tone 200 is dropped, the real one closes
    h = channel(rng, 6, 10.0)
    case.words(h, 0, 5, last=False)
    for r in range(3):
        case.word(5, r, pack_row(h[5][r]))
    case.word(200, 3, pack_row(h[5][3]), last=True)
    case.word(5, 3, pack_row(h[5][3]), last=True)

    # Out-of-sequence words and est_last on row 1
    h = channel(rng, 10, 10.0)
    case.words(h, 0, 3, last=False)
    case.word(3, 0, pack_row(h[3][0]))
    case.word(3, 1, pack_row(h[3][1]))
    case.word(3, 3, pack_row(h[3][3]))
    case.word(5, 0, pack_row(h[5][0]))
    case.word(3, 1, pack_row(h[3][1]))
    case.word(2, 3, pack_row(h[2][3]))
    case.word(3, 2, pack_row(h[3][2]))
    case.word(3, 3, pack_row(h[3][3]))
    case.words(h, 4, 6, last=False)
    case.word(6, 0, pack_row(h[6][0]))
    case.word(6, 1, pack_row(h[6][1]), last=True)
    case.word(6, 1, pack_row(h[6][1]))
    case.word(6, 2, pack_row(h[6][2]))
    case.word(6, 3, pack_row(h[6][3]))
    case.words(h, 7)

    # No est_last, closes at tone 136, then words above it
    h = channel(rng, 137, 5.0)
    case.words(h, last=False)
    case.word(137, 0, pack_row(h[0][0]))
    case.word(137, 1, pack_row(h[0][1]))
    case.word(138, 0, pack_row(h[1][0]))
    case.word(200, 0, pack_row(h[2][0]))
    case.word(255, 3, pack_row(h[3][3]), last=True)

    # Stray word while idle, then a restart at tone 0 in mid-report
    case.word(3, 2, pack_row(h[3][2]))
    case.words(channel(rng, 10, 10.0), last=False)
    case.words(channel(rng, 6, 10.0))
    case.read_status()

    lengths = [record['length'] for record in case.model.records]
    require(lengths == [6, 10, 137, 6], 'framing lengths %s' % lengths)
    require(case.model.dropped == 12, 'framing drops %d' % case.model.dropped)
    return case.finish(directory)


def case_reset_core(directory):
    rng = np.random.default_rng(7)
    case = Case('reset_core')
    case.configure(carrier=2, size=2, first=8, noise=1024, mask=random_mask(rng, 16, (20, 46, 88)))
    case.words(channel(rng, 16, 10.0))
    case.drain()

    # Reset at tone 60, the estimator carries on to the end of the report
    h = channel(rng, 100, 10.0)
    case.words(h, 0, 60, last=False)
    case.word(60, 0, pack_row(h[60][0]))
    case.word(60, 1, pack_row(h[60][1]))
    case.core_reset(5)
    for r in (2, 3):
        case.word(60, r, pack_row(h[60][r]))
    case.words(h, 61)
    case.words(channel(rng, 16, 10.0))
    case.read_status()
    require(case.model.dropped == 158, 'reset_core drops %d' % case.model.dropped)

    # Reset between reports at the minimum length
    case.core_reset(3)
    case.read_status()
    case.words(channel(rng, 20, 10.0))
    case.words(channel(rng, 8, 10.0))
    case.drain()

    # Reset right after a report closes loses it
    case.words(channel(rng, 24, 10.0))
    case.core_reset(4)
    case.words(channel(rng, 8, 10.0))
    case.read_status()

    lost = [record['lost'] for record in case.model.records]
    require(lost == [False, False, False, False, True, False], 'reset_core losses %s' % lost)
    return case.finish(directory)


def case_reset_ring(directory):
    rng = np.random.default_rng(8)
    case = Case('reset_ring')
    case.configure(carrier=2, size=1, first=3, noise=2048, mask=random_mask(rng, 30))
    case.words(channel(rng, 20, 10.0))
    case.drain()

    # Reset between reports, then a report on reset values
    case.ring_reset(4)
    case.wait(50)
    case.read_all()
    case.words(channel(rng, 8, 10.0))

    # Reset during a fill discards the earlier writes
    h = channel(rng, 12, 10.0)
    case.words(h, 0, 1, last=False)
    case.wait(200)
    case.configure(carrier=1, size=3, first=4, noise=900, mask=random_mask(rng, 24))
    case.words(h, 1, 6, last=False)
    case.ring_reset(3)
    case.wait(50)
    case.words(h, 6)

    # Writes after a reset during the fill do apply
    h = channel(rng, 12, 10.0)
    case.words(h, 0, 1, last=False)
    case.wait(200)
    case.configure(carrier=3, size=0, first=1, noise=400, mask=random_mask(rng, 24))
    case.words(h, 1, 4, last=False)
    case.ring_reset(5)
    case.wait(50)
    case.configure(carrier=1, size=1, first=2, noise=3000, mask=random_mask(rng, 24, (30,)))
    case.words(h, 4)
    case.drain()

    # Reset sets CONTROL.enable again
    case.write(pm.ADDR_CONTROL, 0x20)
    case.commit()
    case.ring_reset(3)
    case.wait(50)
    case.words(channel(rng, 8, 10.0))
    case.read_status()
    case.read_all()

    configs = [record['config'] for record in case.model.records]
    reset = pm.PmiModel().config()
    require(len(configs) == 5, 'reset_ring reports')
    require(configs[1] == configs[2] == configs[4] == reset, 'reset_ring reset values')
    require(configs[3]['noise'] == 3000, 'reset_ring writes after the reset')
    return case.finish(directory)


def case_chain(directory):
    rng = np.random.default_rng(9)
    case = Case('chain')
    case.configure(carrier=1, size=2, first=8, noise=1024, mask=random_mask(rng, 16, (3, 58, 90)))

    def interleaved(h, every=7, stop=None, last=True):
        stop = len(h) if stop is None else stop
        for t in range(stop):
            for r in range(4):
                if (4 * t + r) % every == 0:
                    case.south(random_report(rng))
                case.word(t, r, pack_row(h[t][r]), last and t == len(h) - 1 and r == 3)

    interleaved(channel(rng, 12, 10.0))
    interleaved(channel(rng, 12, 10.0))

    # Partial fill, then the carrier is switched off
    h = channel(rng, 16, 10.0)
    interleaved(h, stop=5, last=False)
    case.wait(200)
    case.write(pm.ADDR_CONTROL, 0x10)
    case.commit()
    case.words(h, 5, 8, last=False)
    for _ in range(3):
        case.south(random_report(rng))
    interleaved(channel(rng, 12, 10.0), every=5)

    # Switched on again, the rest of the partial report is dropped
    case.write(pm.ADDR_CONTROL, 0x21)
    case.commit()
    case.words(h, 8)
    interleaved(channel(rng, 12, 10.0))
    interleaved(channel(rng, 12, 10.0), every=3)
    case.read_status()

    require(len(case.model.reports) == 4, 'chain reports')
    require(case.model.dropped == 32, 'chain drops %d' % case.model.dropped)
    return case.finish(directory)


def case_ring(directory):
    rng = np.random.default_rng(10)
    case = Case('ring')

    # Reset values and writes at hop 0
    case.read_all()
    case.write(pm.ADDR_MASK0, 0x12345678)
    case.read(pm.ADDR_MASK0)
    case.write(pm.ADDR_NOISE, 0xFFFFFFFF)
    case.write(pm.ADDR_SUBBAND, 0xFFFFFFFF)
    case.write(pm.ADDR_CONTROL, 0xFFFFFFFE)
    case.read(pm.ADDR_NOISE)
    case.read(pm.ADDR_SUBBAND)
    case.read(pm.ADDR_CONTROL)
    case.write(pm.ADDR_MASK2, 0x0F0F0F0F, spare=6)
    case.read(pm.ADDR_MASK2, spare=3)

    # Frames for other instances
    case.write(pm.ADDR_MASK1, 0xA5A5A5A5, hop=1)
    case.read(pm.ADDR_NOISE, hop=2)
    case.write(pm.ADDR_CONTROL, 0x00000000, hop=7, spare=5)
    case.read(pm.ADDR_ID, hop=7, spare=2)
    case.frame(pm.ring_frame(2, 0, pm.ADDR_STATUS, 0x00010002))
    case.frame(pm.ring_frame(2, 3, 0x44, 0xCAFEF00D, spare=2))
    case.frame(pm.ring_frame(3, 0, 0x00, 0x00000000))
    case.frame(pm.ring_frame(3, 5, 0x0F, 0xFFFFFFFF, spare=7))
    case.read(pm.ADDR_MASK1)
    case.read(pm.ADDR_CONTROL)

    # COMMIT reads as 0 whatever was written to it
    case.read(pm.ADDR_COMMIT)
    case.write(pm.ADDR_COMMIT, 0xDEADBEEF)
    case.read(pm.ADDR_COMMIT)

    # Unmapped and read-only addresses
    for address in (0x07, 0x0A, 0x0E, 0x10, 0x80, 0xFF):
        case.write(address, 0xDEADBEEF)
        case.read(address)
    case.drain()
    for address in (pm.ADDR_STATUS, pm.ADDR_STATUS1, pm.ADDR_ID):
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    # One report on the committed configuration. The staged writes after the
    # COMMIT are read back but never reach the report.
    case.configure(carrier=3, size=1, first=2, noise=800, mask=random_mask(rng, 12, (27, 61, 75)))
    case.write(pm.ADDR_CONTROL, 0x11)
    case.write(pm.ADDR_SUBBAND, 0x0303)
    case.write(pm.ADDR_NOISE, 5000)
    case.write(pm.ADDR_MASK1, 0)
    case.read_all()
    case.words(channel(rng, 6, 10.0))
    case.read_status()

    config = case.model.records[0]['config']
    require(config['noise'] == 800 and config['carrier'] == 3 and config['size'] == 1,
            'ring report took staged values')
    return case.finish(directory)


def case_sums(directory):
    rng = np.random.default_rng(11)
    case = Case('sums')

    # Each mask is one group, or the ranks 3 and 4, so that h* falls in it
    groups = [group_mask(12), group_mask(42), group_mask(92), mask_of(range(64, 96))]
    for index in range(18):
        mask = groups[index % 4]
        # A near-singular channel with little noise keeps the minors small,
        # so that their low product bits reach the MI
        if index % 4 == 3:
            h = channel(rng, 40, float(rng.uniform(60.0, 80.0)), spread=0.5)
            noise = 1
        else:
            h = channel(rng, 40, float(rng.uniform(0.0, 20.0)), spread=0.5)
            noise = 1024

        def setup(carrier=index % 4, noise=noise, mask=mask):
            case.configure(carrier=carrier, size=0, first=1, noise=noise, mask=mask)

        if index == 0:
            setup()
            case.words(h)
        else:
            case.report(h, setup)
    case.read_status()

    records = case.model.records
    require(all(record['truncated'] for record in records), 'sums reports not truncated')
    require(len(records) >= 17, 'sums needs more than 16 reports')
    return case.finish(directory)


# The testbench can run the sparse, staging, flush, corners and weak cases
# after another case without a reset, so they configure every register first
# and read no status.

def case_sparse(directory):
    rng = np.random.default_rng(12)
    case = Case('sparse')
    noise = 1024

    # One hypothesis a report on the shortest subbands, each configured during
    # the first words while the report before it is searched
    singles = [13, 86, 0, 95, 45, 71, 13, 86]
    for index, hypothesis in enumerate(singles):
        h = channel(rng, 137, float(rng.uniform(0.0, 20.0)))

        def setup(carrier=index % 4, hypothesis=hypothesis):
            case.configure(carrier=carrier, size=0, first=1, noise=noise, mask=1 << hypothesis)

        if index == 0:
            setup()
            case.words(h)
        else:
            case.report(h, setup)

        # Reports with the same mask and no gap at all
        if index >= 6:
            for _ in range(index - 5):
                case.words(channel(rng, 137, float(rng.uniform(0.0, 20.0))))
    case.drain()

    # One-estimate reports back to back, long after a committed change
    case.configure(carrier=3, size=3, first=5, noise=700, mask=random_mask(rng, 20, (9, 41, 77)))
    case.wait(2000)
    for _ in range(8):
        case.words(channel(rng, 1, 10.0))
    case.drain()

    records = case.model.records
    best = [record['best'] for record in records[:11]]
    require(best == [13, 86, 0, 95, 45, 71, 13, 13, 86, 86, 86], 'sparse best %s' % best)
    require(all(record['subbands'] == 19 and record['truncated'] for record in records[:11]),
            'sparse subband counts')
    require(len({str(record['config']) for record in records[11:]}) == 1, 'sparse short reports')
    require(records[11]['config']['carrier'] == 3, 'sparse short report carrier')
    return case.finish(directory)


def case_staging(directory):
    rng = np.random.default_rng(13)
    case = Case('staging')
    rank1 = mask_of(range(0, 32))
    rank4 = mask_of(range(80, 96))
    case.configure(carrier=1, size=1, first=3, noise=1024, mask=rank1)
    case.words(channel(rng, 20, 10.0))
    case.drain()

    # Mask staged in three frames, with a fill starting between them
    h = channel(rng, 20, 10.0)
    case.write(pm.ADDR_MASK0, rank4 & 0xFFFFFFFF)
    case.words(h, 0, 1, last=False)
    case.write(pm.ADDR_MASK1, (rank4 >> 32) & 0xFFFFFFFF)
    case.write(pm.ADDR_MASK2, (rank4 >> 64) & 0xFFFFFFFF)
    for address in (pm.ADDR_MASK0, pm.ADDR_COMMIT, pm.ADDR_MASK2):
        case.read(address)
    case.words(h, 1)
    case.wait(250)
    case.commit(0x5A5A5A5A)
    case.words(channel(rng, 20, 10.0))
    case.drain()

    # Staged long before, committed during the fill
    case.write(pm.ADDR_SUBBAND, 2 | (4 << 8))
    case.write(pm.ADDR_NOISE, 300)
    case.write(pm.ADDR_CONTROL, 0x21)
    case.wait(500)
    h = channel(rng, 24, 10.0)
    case.words(h, 0, 3, last=False)
    case.commit()
    case.words(h, 3)
    case.drain()

    # CONTROL.enable acts at once, its carrier waits for COMMIT
    h = channel(rng, 12, 10.0)
    case.write(pm.ADDR_CONTROL, 0x30)
    case.words(h, 0, 2, last=False)
    case.write(pm.ADDR_CONTROL, 0x31)
    case.words(channel(rng, 12, 10.0))
    case.wait(250)
    case.commit()
    case.words(channel(rng, 12, 10.0))
    case.drain()

    # A ring reset clears the staged set
    case.write(pm.ADDR_NOISE, 77)
    case.write(pm.ADDR_MASK1, 0x0000FFFF)
    case.ring_reset(3)
    case.wait(50)
    case.read_all()
    case.commit()
    case.words(channel(rng, 8, 10.0))
    case.drain()

    # Full report sent while the ring domain is held in reset for 1 us
    case.configure(carrier=2, size=0, first=3, noise=500, mask=random_mask(rng, 30, (22, 60)))
    case.wait(300)
    case.ring_reset(200, background=True)
    case.words(channel(rng, 137, 10.0))
    case.drain()
    case.wait(1000)
    case.read_all()

    records = case.model.records
    reset = pm.PmiModel().config()
    ranks = [record['rank'] for record in records[:3]]
    require(ranks == [1, 1, 4], 'staging ranks %s' % ranks)
    require(records[3]['config']['noise'] == 300 and records[3]['config']['carrier'] == 2,
            'staging commit during the fill')
    carriers = [record['config']['carrier'] for record in records[4:6]]
    require(carriers == [2, 3], 'staging carriers %s' % carriers)
    require(records[6]['config'] == reset and records[7]['config'] == reset,
            'staging reset values')
    require(records[7]['length'] == 137, 'staging full report')
    return case.finish(directory)


def case_flush(directory):
    rng = np.random.default_rng(14)
    noise = 1024
    case = Case('flush')
    case.configure(carrier=1, size=0, first=1, noise=noise, mask=group_mask(13) | mask_of([86]))
    case.words(pick_channel(rng, 7, 40.0, noise, 1))
    record = case.model.records[0]
    require(record['subbands'] == 4 and record['rank'] == 1, 'flush report')
    return case.finish(directory)


def diagonal_channel(length, magnitudes, coupling):
    """The same estimate at every tone: port p on row p only, and port 2
    leaking into row 0."""
    h = np.zeros((length, 4, 4), dtype=complex)
    for p, magnitude in enumerate(magnitudes):
        h[:, p, p] = magnitude
    h[:, 0, 2] = coupling
    return h


def mantissa_carries(estimate, noise, hypothesis):
    """Mantissas of L, det, Pi, z, C_k and q that round up to 65536"""
    def carry(value):
        top = numerics.msb(value) if value is not None and value > 0 else 0
        return top > 15 and numerics.rne(value, top - 15) == 1 << 16

    cov = numerics.covariance([[(int(x.real), int(x.imag)) for x in row]
                               for row in estimate])
    trace = numerics.lane_trace(cov, hypothesis, noise)
    found = set()
    if carry(trace['L']):
        found.add('L')
    for k, layer in enumerate(trace['layers']):
        if layer['mD'] is None:
            continue
        result = trace['halves'][k >> 1]
        s, t = result['pair']
        partner = t if k == s else s
        for name, value in (('D', result['det']), ('Pi', result['Pi']), ('z', layer['z']),
                            ('C', result['second']['X'][(partner, partner)][0]), ('q', layer['q'])):
            if carry(value):
                found.add(name)
    return found


def case_corners(directory):
    case = Case('corners')

    # Full reports of one repeated estimate, each with a mantissa of the back
    # end at 65536 after rounding, where the exponent takes the carry
    plans = [
        # carry  magnitudes                    coupling  noise      hypothesis
        ('q',    (5791, 5799, 5791, 5792),     1,        8191,      80),
        ('C',    (5796, 5796, 5789, 5789),     39,       10923,     64),
        ('D',    (5779, 5798, 5802, 5791),     21,       10923,     64),
        ('L',    (5797, 5803, 5781, 5787),     7,        0xFFFFFF,  0),
        ('Pi',   (5796, 5798, 5796, 5802),     22,       10923,     64),
        ('z',    (14799, 12516, 9962, 11374),  6,        66186,     71),
    ]
    for index, (carry, magnitudes, coupling, noise, hypothesis) in enumerate(plans):
        h = diagonal_channel(137, magnitudes, coupling)
        require(carry in mantissa_carries(h[0], noise, hypothesis), 'corners: no %s carry' % carry)

        def setup(carrier=index % 4, noise=noise, hypothesis=hypothesis):
            case.configure(carrier=carrier, size=3, first=0, noise=noise,
                           mask=group_mask(hypothesis))

        if index == 0:
            setup()
            case.words(h)
        else:
            case.report(h, setup)
    case.drain()

    capacity = [(report >> 15) & 0x7FF for report in case.model.reports]
    require(all(value > 0 for value in capacity[:3]), 'corners capacity %s' % capacity)
    return case.finish(directory)


def case_weak(directory):
    rng = np.random.default_rng(16)
    noise_values = (0, 1, 2, 3)
    rank_masks = (mask_of(range(0, 32)), mask_of(range(32, 64)), mask_of(range(64, 80)),
                  mask_of(range(80, 96)))
    case = Case('weak')

    # Weak channels put the largest loaded diagonal at every exponent from 1
    # to 16, where the normalizer shifts left and the low Gram bits reach the
    # mantissas. Subbands of 2 make each co-phasing choice compare close sums.
    exponents = set()
    for index in range(12):
        peak = 24.0 * 2.0 ** (index * 7.0 / 11.0)
        noise = noise_values[index % 4]
        mask = rank_masks[index % 4]
        h = channel(rng, 16, float(rng.uniform(0.0, 30.0)), peak=peak)
        for t in range(len(h)):
            cov = numerics.covariance([[(int(x.real), int(x.imag)) for x in row] for row in h[t]])
            for hypothesis in range(96):
                if (mask >> hypothesis) & 1:
                    exponents.add(numerics.lane_trace(cov, hypothesis, noise)['e'])

        def setup(carrier=index % 4, noise=noise, mask=mask):
            case.configure(carrier=carrier, size=0, first=2, noise=noise, mask=mask)

        if index == 0:
            setup()
            case.words(h)
        else:
            case.report(h, setup)
    case.drain()

    missing = sorted(set(range(1, 17)) - exponents)
    require(not missing, 'weak: no exponent %s' % missing)
    require(len(set(record['best'] for record in case.model.records)) >= 8, 'weak best hypotheses repeat')
    return case.finish(directory)


def flat_rank_one(rng, count, low, high):
    """count estimates H = g u^T with peaks between low and high"""
    u = rng.standard_normal((count, 4)) + 1j * rng.standard_normal((count, 4))
    g = rng.standard_normal((count, 4)) + 1j * rng.standard_normal((count, 4))
    h = g[:, :, None] * u[:, None, :]
    peak = np.maximum(np.abs(h.real).max(axis=(1, 2)), np.abs(h.imag).max(axis=(1, 2)))
    h *= (rng.uniform(low, high, count) / peak)[:, None, None]
    return np.rint(h.real) + 1j * np.rint(h.imag)


def rounding_ties(trace, margin_bits=10):
    """Scaled entries of the elimination whose Y lies within 2^-margin_bits
    of a rounding tie, each with the step that the other rounding takes"""
    ties = []
    for index, result in enumerate(trace['halves']):
        for number, step in enumerate((result['first'], result['second'])):
            if step is None or step['f'] is None or step['f'] <= numerics.ENTRY_TOP:
                continue
            n = step['f'] - numerics.ENTRY_TOP
            half = 1 << (n - 1)
            for key, value in step['Y'].items():
                for part in (0, 1) if key[0] != key[1] else (0,):
                    remainder = value[part] - ((value[part] >> n) << n)
                    if abs(remainder - half) <= (half >> margin_bits):
                        up = remainder > half or (remainder == half and (value[part] >> n) & 1)
                        ties.append((index, number, key, part, -1 if up else 1))
    return ties


def other_rounding(trace, tie):
    """Summed MI with one scaled entry of the elimination rounded the other way"""
    index, number, key, part, delta = tie
    (p, q), (s, t) = numerics.HALVES[index]

    def moved(entries):
        entries = dict(entries)
        value = list(entries[key])
        value[part] += delta
        entries[key] = tuple(value)
        return entries

    first = numerics.eliminate(trace['X'], p, [i for i in range(4) if i != p])
    scaled = moved(first['X']) if number == 0 else first['X']
    second = numerics.eliminate(scaled, q, [s, t])
    total = 0
    for k in range(trace['rank']):
        if k >> 1 != index:
            total += trace['MI'][k]
        elif second['X'] is not None:
            last = moved(second['X']) if number == 1 else second['X']
            det = last[(s, s)][0] * last[(t, t)][0] - (last[(s, t)][0] ** 2 + last[(s, t)][1] ** 2)
            partner = t if k == s else s
            total += numerics.layer(det, trace['X'][(p, p)][0] * scaled[(q, q)][0], trace['L'],
                                    trace['e'] + first['f'] + second['f'],
                                    last[(partner, partner)][0])['MI']
    return total


def rounding_decides(estimate, hypothesis, noise):
    cov = numerics.covariance([[(int(x.real), int(x.imag)) for x in row] for row in estimate])
    traces = [numerics.lane_trace(cov, hypothesis + k, noise) for k in (0, 1)]
    totals = [sum(trace['MI']) for trace in traces]
    for member, trace in enumerate(traces):
        for tie in rounding_ties(trace):
            changed = list(totals)
            changed[member] = other_rounding(trace, tie)
            if (changed[1] > changed[0]) != (totals[1] > totals[0]):
                return True
    return False


def tie_estimates(rng, hypothesis, noise, count):
    """Flat rank-one estimates for hypothesis and hypothesis + 1, where
    for one member a scaled entry of the elimination lies within 2^-10 of
    a rounding tie, and rounding it the other way changes which member
    wins the subband."""
    found = []
    while len(found) < count:
        for estimate in flat_rank_one(rng, 256, 2000.0, 8192.0):
            if len(found) < count and rounding_decides(estimate, hypothesis, noise):
                found.append(estimate)
    return found


def case_rounding(directory):
    rng = np.random.default_rng(17)
    noise = 8
    hypothesis = 90
    case = Case('rounding')
    case.configure(carrier=2, size=0, first=2, noise=noise, mask=group_mask(hypothesis))

    # Each subband of two estimates holds one flat near-singular channel, so
    # that its co-phasing choice rests on one rounding of the elimination
    estimates = tie_estimates(rng, hypothesis, noise, 19)
    h = np.array([estimate for estimate in estimates for _ in range(2)])
    case.words(h)
    case.drain()

    record = case.model.records[0]
    require(record['subbands'] == 19 and not record['truncated'], 'rounding subbands')
    require(0 < sum(record['i2']) < 19, 'rounding co-phasing all alike')
    return case.finish(directory)


def rician_rank_one(rng, snr_db, noise, k_db=None):
    """One estimate H = g u^T, with a scattered part k_db below it where
    given, at a per-element SNR of snr_db over NOISE"""
    g = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) / np.sqrt(2)
    u = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) / np.sqrt(2)
    h = np.outer(g, u)
    if k_db is not None:
        k = 10.0 ** (k_db / 10.0)
        scatter = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2)
        h = np.sqrt(k / (k + 1)) * h + np.sqrt(1 / (k + 1)) * scatter
    h *= np.sqrt(noise * 10.0 ** (snr_db / 10.0) * 1024.0)
    re = np.clip(np.rint(h.real), -32768, 32767)
    im = np.clip(np.rint(h.imag), -32768, 32767)
    return (re + 1j * im)[None, :, :]


def case_high_snr(directory):
    rng = np.random.default_rng(18)
    case = Case('high_snr')

    # H[r][p] = 16000 on every row and port with NOISE 64, about 36 dB per
    # element: rank 1, h = 0, MI 255
    case.configure(noise=64)
    case.words(np.full((1, 4, 4), 16000.0 + 0j))
    case.drain()
    require(case.model.reports == [0x8400], 'high_snr: flat channel gives %s'
            % ['%016x' % report for report in case.model.reports])

    # Channels of one estimate, as est_data words of rows 0 to 3, on which
    # earlier lanes chose a wrong rank or beam: four at 18.5 to 40.1 dB whose
    # best hypothesis (h 83, 80, 82 and 0) has a small determinant, a small
    # normalized loading or a weak layer near the rounding of the entries;
    # two weak channels with the largest loaded diagonal's leading one at
    # bit 10; two saturated channels at 40 to 45 dB; a Rician channel (K =
    # 20 dB) at 30 dB whose best is rank 2 (h 43); and a correlated channel
    # (rho 0.9) at 40 dB whose best is rank 4 (h 81 or 89, the same columns)
    lane_channels = [
        (0x1F, [0x071efe1f03b9f981027f071d064f035f, 0xfa2f00dafd2303f10052facdfb93fd1c,
                0x0044031f029903e7fc2cfe7efd0f0229, 0xfacefdd7fa0d01570292fa21fe68f992]),
        (0x04, [0xfa380459fc1603a5fb52032bfa080558, 0xfce804edfd2e0195fc1f01fcfc0504b0,
                0xfa5e06b1f96d03a2fc3306c3fc580880, 0xfab00320face00d2fba901acfc4504fa]),
        (0x10, [0x324416f71eaa0af826eef6b11ea1edab, 0x272c16180e8b1c593b2a1fd43bc9f055,
                0xfa4fe581f678ec97365710153de3e3e6, 0xfefbe256eac9c3503079e0f331c3cf30]),
        (0x10, [0xf9c40899fff70526075bfb8405a4fb40, 0xfebe1a5a06ef0abf092eecab0542ee74,
                0xd75ea842d73fe8db02fb4e620cb341ed, 0xd07ed317e09cfbaf1585307918802637]),
        (0x4, [0x008bffcffeecffdf00730069fffa003b, 0x00690061ffa0ff04ffda0092ffca0015,
               0x000dffc4ffb7005a003effef0013000f, 0xff7eff28002801da0087ff1b0066fff6]),
        (0x1, [0x002c001bffca001a0016ffdffff5fff2, 0xffd600a2ff7bff72007c00240022ffd1,
               0x0053ff4f007900c0ff79ffbbffcf002e, 0x0127ff9cffaa015effbbff1aff95fffb]),
        (0x10, [0x8000f2b5e1148ab4e6c997301c10c4a7, 0x2a2fe0e01877114615670fd1041d0fad,
                0xaae2b46c19aac44117f4cb691f72f033, 0x88080af3e47bc0ede8c3c76e0a94dc4b]),
        (0x10, [0x6abc409c098898f8038a1537c8aed247, 0x24a9fcadf03de5db048d046ceadbfed1,
                0x20cd7b7f503fbacbf3891229f7b1b6f8, 0x7fff569b0c1c800004f31cadb4cac28e]),
        (0x40, [0xe67df61dd78e12490ff91bda2ef220b6, 0x00afecffecddef49f55210d0fc781e31,
                0x11d4fae10ee9e7f3f2d1fa3ae1d901dc, 0xeda60d9ef952243217cd05c2281aeeb2]),
        (0x4, [0xf0f0187fea39173cec90115cf10a0de1, 0xf86d19e1f17816e5f3b114cbf83212c3,
               0xf91112c7f0b810d7ee0010f0f2a70caa, 0xf0681352e9681138e9251042ee740ec9]),
    ]
    for noise, words in lane_channels:
        h = np.array([[[complex(*value) for value in numerics.unpack_word(word)] for word in words]])

        def setup(noise=noise):
            case.configure(noise=noise)

        case.report(h, setup)
    case.drain()

    # Each choice must be the floating point best or a hypothesis of equal
    # capacity
    for index, (noise, words) in enumerate(lane_channels):
        h = np.array([[[complex(*value) for value in numerics.unpack_word(word)] for word in words]])
        capacity = float_capacity(h, noise)
        best = max(capacity, key=capacity.get)
        chosen = case.model.records[1 + index]['best']
        require(capacity[best] - capacity[chosen] < 1e-9, 'high_snr: lane channel %d chooses h %d, best h %d'
                % (index + 1, chosen, best))

    # Rank-one and Rician channels of K = 20 dB at 25 to 40 dB per element,
    # one estimate a report. A rank above the best in floating point may
    # cost at most a quarter bit.
    noises = (16, 64, 256, 1024)
    channels = []
    index = 0
    for k_db in (None, 20.0):
        for snr_db in (25.0, 30.0, 35.0, 40.0):
            for _ in range(3):
                noise = noises[index % 4]
                h = rician_rank_one(rng, snr_db, noise, k_db)

                def setup(noise=noise, carrier=index % 4):
                    case.configure(carrier=carrier, size=0, first=0, noise=noise)

                case.report(h, setup)
                channels.append((h, noise))
                index += 1
    case.drain()

    for record, (h, noise) in zip(case.model.records[1 + len(lane_channels):], channels):
        capacity = float_capacity(h, noise)
        best = max(capacity, key=capacity.get)
        cost = capacity[best] - capacity[record['best']]
        require(record['rank'] <= numerics.codebook(best)['rank'] or cost <= 0.25,
                'high_snr: rank %d chosen at a cost of %.2f bits' % (record['rank'], cost))
    return case.finish(directory)


CASES = [
    case_workload,
    case_config,
    case_subbands,
    case_ranks,
    case_framing,
    case_reset_core,
    case_reset_ring,
    case_chain,
    case_ring,
    case_short,
    case_sums,
    case_sparse,
    case_staging,
    case_flush,
    case_corners,
    case_weak,
    case_rounding,
    case_high_snr,
]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
    started = time.time()
    for make in CASES:
        begun = time.time()
        case = make(directory)
        print('%-12s %3d reports %5d commands %6.1f s'
              % (case.name, len(case.model.reports), len(case.commands), time.time() - begun))
    print('total %.1f s' % (time.time() - started))


if __name__ == '__main__':
    main()
