#!/usr/bin/env python3
"""PIMC reference model"""

import math

TAPS = 3
LEAD = 14
RX_LATENCY = 6


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def round_away(v):
    return int(math.floor(v + 0.5)) if v >= 0 else -int(math.floor(-v + 0.5))


COS = [round_away(32767 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
SIN = [round_away(32767 * math.sin(2 * math.pi * p / 256)) for p in range(256)]


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def coef_word(ci, cq):
    return ((ci & 0xFFFF) << 16) | (cq & 0xFFFF)


def coef_parts(word):
    return signed16(word >> 16), signed16(word)


# Basis terms

def basis(ai, aq, bi, bq):
    a2i = sat16(rnd(ai * ai - aq * aq, 15))
    a2q = sat16(rnd(2 * ai * aq, 15))
    ma = sat16(rnd(ai * ai + aq * aq, 16))
    env = ai * ai + aq * aq + bi * bi + bq * bq
    bin_ = min(63, env >> 26)
    u0 = (sat16(rnd(a2i * bi + a2q * bq, 15)), sat16(rnd(a2q * bi - a2i * bq, 15)))
    u1 = (sat16(rnd(ma * ai, 15)), sat16(rnd(ma * aq, 15)))
    return {"a2": (a2i, a2q), "ma": ma, "env": env, "bin": bin_, "u": (u0, u1)}


def rotate(u, p):
    c, s = COS[p & 0xFF], SIN[p & 0xFF]
    ui, uq = u
    return (sat16(rnd(ui * c - uq * s, 15)), sat16(rnd(ui * s + uq * c, 15)))


def estimate(taps, coefs):
    """taps[t][k] = (xi, xq); coefs[t][k] = (ci, cq)"""
    sum_r = 0
    sum_q = 0
    for t in range(2):
        for k in range(len(taps[t])):
            xi, xq = taps[t][k]
            ci, cq = coefs[t][k]
            sum_r += ci * xi - cq * xq
            sum_q += ci * xq + cq * xi
    return (sat16(rnd(sum_r, 15)), sat16(rnd(sum_q, 15)))


def correct(rx, est):
    return (sat16(rx[0] - est[0]), sat16(rx[1] - est[1]))


# SPSA coefficient passes

def dither_sign(dither_word, iteration, k, c, taps=TAPS):
    bit = iteration * 2 * taps + 2 * k + c
    return -1 if (dither_word >> bit) & 1 else 1


def perturb(master, dither_word, iteration, k, amount, taps=TAPS):
    """sat16(master + s*amount) on both parts of one table word"""
    ci, cq = coef_parts(master)
    si = dither_sign(dither_word, iteration, k, 0, taps)
    sq = dither_sign(dither_word, iteration, k, 1, taps)
    return coef_word(sat16(ci + si * amount), sat16(cq + sq * amount))


def plus_word(master, dither_word, iteration, k, step, taps=TAPS):
    return perturb(master, dither_word, iteration, k, step, taps)


def minus_word(master, dither_word, iteration, k, step, taps=TAPS):
    return perturb(master, dither_word, iteration, k, -step, taps)


def update_word(master, dither_word, iteration, k, mu, p_plus, p_minus, taps=TAPS):
    if p_plus < p_minus:
        return perturb(master, dither_word, iteration, k, mu, taps)
    if p_plus > p_minus:
        return perturb(master, dither_word, iteration, k, -mu, taps)
    return master


class Engine:
    """Master and live tables of the tuner, one pass at a time"""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.master = {}
        self.dither = {}
        self.live = {}
        self.iteration = 0
        self.iter_count = 0

    def copy(self):
        for key, word in self.master.items():
            self.live[key] = word

    def rewrite(self, sign, step):
        for (t, k, addr), word in self.master.items():
            d = self.dither.get((t, addr), 0)
            self.live[(t, k, addr)] = perturb(word, d, self.iteration, k, sign * step, self.taps)

    def update(self, mu, p_plus, p_minus):
        for (t, k, addr), word in list(self.master.items()):
            d = self.dither.get((t, addr), 0)
            self.master[(t, k, addr)] = update_word(word, d, self.iteration, k, mu, p_plus, p_minus,
                                                    self.taps)
        self.iteration = (self.iteration + 1) % 8
        self.iter_count = (self.iter_count + 1) & 0xFFFF


# Power meter

class Meter:
    def __init__(self, fcwm=0):
        self.fcwm = fcwm
        self.accm = [0] * 4
        self.count = [0] * 4
        self.sum1 = [[0, 0] for _ in range(4)]
        self.sum2 = [[0, 0] for _ in range(4)]
        self.idle = [True] * 4
        self.start = [0] * 4

    def word(self, cycle, branch, out, idle):
        """Takes one rx_out word; returns (start, end, power, all_idle) at a span end"""
        b = branch
        p = self.accm[b] >> 16
        self.accm[b] = (self.accm[b] + self.fcwm) & 0xFFFFFF
        mi, mq = rotate(out, p)
        n = self.count[b]
        if n == 0:
            self.start[b] = cycle
            self.idle[b] = True
        self.idle[b] = self.idle[b] and idle
        self.sum1[b][0] += mi
        self.sum1[b][1] += mq
        self.count[b] = (n + 1) % 64
        if n % 8 == 7:
            self.sum2[b][0] += rnd(self.sum1[b][0], 3)
            self.sum2[b][1] += rnd(self.sum1[b][1], 3)
            self.sum1[b] = [0, 0]
        if n == 63:
            di = rnd(self.sum2[b][0], 3)
            dq = rnd(self.sum2[b][1], 3)
            self.sum2[b] = [0, 0]
            return (self.start[b], cycle, di * di + dq * dq, self.idle[b])
        return None


def dwell_power(spans, armed_at, dwell):
    """Sum of the first dwell counted outputs whose spans start after armed_at"""
    counted = sorted((s for s in spans if s[3] and s[0] > armed_at), key=lambda s: s[1])
    if len(counted) < max(1, dwell):
        return None
    return sum(s[2] for s in counted[:max(1, dwell)]) & ((1 << 48) - 1)


# Sample datapath

class Datapath:
    """Corrected output of a cycle stream; samples are paired by the reference lead"""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.fcw = [0, 0]
        self.cancel = False
        self.engine_run = False
        self.bypass = 0
        self.acc = [[0] * 4 for _ in range(2)]
        self.history = [[((0, 0), (0, 0), 0)] * taps for _ in range(4)]
        self.live = {}
        self.pending = {}
        self.align = False

    def bypassed(self, branch):
        """The applied run masks every bypass bit"""
        return bool((self.bypass >> branch) & 1) and not self.engine_run

    def coefficient(self, t, k, addr):
        return coef_parts(self.live.get((t, k, addr), 0))

    def tx(self, cycle, branch, ai, aq, bi, bq):
        terms = basis(ai, aq, bi, bq)
        mixed = []
        for t in range(2):
            p = self.acc[t][branch] >> 16
            self.acc[t][branch] = (self.acc[t][branch] + self.fcw[t]) & 0xFFFFFF
            mixed.append(rotate(terms["u"][t], p))
        entry = (mixed[0], mixed[1], terms["bin"])
        self.history[branch] = [entry] + self.history[branch][:self.taps - 1]
        taps = [[h[t] for h in self.history[branch]] for t in range(2)]
        coefs = [[self.coefficient(t, k, (branch << 6) | self.history[branch][k][2])
                  for k in range(self.taps)] for t in range(2)]
        self.pending[cycle] = (branch, estimate(taps, coefs))

    def rx(self, cycle, branch, ri, rq):
        pair = self.pending.pop(cycle - LEAD, None)
        for old in [c for c in self.pending if c < cycle - LEAD]:
            del self.pending[old]
        est = (0, 0)
        if pair is not None and pair[0] == branch:
            if self.cancel and not self.bypassed(branch):
                est = pair[1]
        elif self.cancel:
            self.align = True
        return correct((ri, rq), est)

    def run(self, stream):
        """stream: dicts with cycle, tx=(b, ai, aq, bi, bq) or None, rx=(b, ri, rq) or None"""
        out = []
        for rec in stream:
            if rec.get("tx") is not None:
                self.tx(rec["cycle"], *rec["tx"])
            if rec.get("rx") is not None:
                b, ri, rq = rec["rx"]
                out.append((rec["cycle"] + RX_LATENCY, b, self.rx(rec["cycle"], b, ri, rq)))
        return out


# Hand-worked checks

def self_test():
    assert rnd(-3, 1) == -1 and rnd(3, 1) == 2 and rnd(-32769, 15) == -1
    assert COS[0] == 32767 and SIN[64] == 32767 and COS[128] == -32767 and COS[32] == 23170
    assert SIN[0] == 0 and COS[64] == 0 and SIN[192] == -32767

    # full-scale TX: squares saturate and the bin clips at 63
    t = basis(-32768, 0, -32768, 0)
    assert t["a2"] == (32767, 0) and t["ma"] == 16384 and t["env"] == 1 << 31 and t["bin"] == 32
    t = basis(-32768, -32768, -32768, -32768)
    assert t["env"] == 1 << 32 and t["bin"] == 63 and t["a2"] == (0, 32767)

    # a = (16384, 0), b = (8192, 0): a2 = 8192, ma = 4096, u0 = 2048, u1 = 2048
    t = basis(16384, 0, 8192, 0)
    assert t["a2"] == (8192, 0) and t["ma"] == 4096
    assert t["u"] == ((2048, 0), (2048, 0)) and t["bin"] == 5

    # quarter turn of (1000, 0) is (0, 1000) after rounding
    assert rotate((1000, 0), 64) == (0, 1000)
    assert rotate((1000, 0), 0) == (1000, 0)

    # unit coefficient 0.5 on one tap gives half the term
    est = estimate([[(2048, 0), (0, 0)], [(0, 0), (0, 0)]], [[(16384, 0), (0, 0)], [(0, 0), (0, 0)]])
    assert est == (1024, 0)
    assert correct((-32768, 100), (1, -32768)) == (-32768, 32767)

    # dither sign bit i*8 + 2k + c, update direction
    assert dither_sign(1 << (3 * 2 * TAPS + 2 * 1 + 1), 3, 1, 1) == -1
    m = coef_word(32760, -5)
    assert plus_word(m, 0, 0, 0, 64) == coef_word(32767, 59)
    assert minus_word(m, 0b11, 0, 0, 64) == coef_word(32767, 59)
    assert update_word(m, 0, 0, 0, 16, 5, 9) == coef_word(32767, 11)
    assert update_word(m, 0, 0, 0, 16, 9, 5) == coef_word(32744, -21)
    assert update_word(m, 0, 0, 0, 16, 7, 7) == m

    # bypass of branch 1 alone: paired words of branch 1 pass, branch 2 is corrected, and align stays clear
    dp = Datapath()
    dp.cancel = True
    dp.bypass = 0b0010
    dp.live = {(0, 0, (b << 6) | 5): coef_word(16384, 0) for b in range(4)}
    stream = [{"cycle": 0, "tx": (1, 16384, 0, 8192, 0)}, {"cycle": 2, "tx": (2, 16384, 0, 8192, 0)},
              {"cycle": 14, "rx": (1, 100, -100)}, {"cycle": 16, "rx": (2, 100, -100)}]
    assert dp.run(stream) == [(20, 1, (100, -100)), (22, 2, (-924, -100))]
    assert not dp.align

    # run masks the bypass; cancel at 0 passes every branch
    dp = Datapath()
    dp.cancel = True
    dp.engine_run = True
    dp.bypass = 0b1111
    dp.live = {(0, 0, (1 << 6) | 5): coef_word(16384, 0)}
    assert dp.run(stream[:1] + stream[2:3]) == [(20, 1, (-924, -100))]
    dp = Datapath()
    dp.bypass = 0b1111
    dp.live = {(0, 0, (1 << 6) | 5): coef_word(16384, 0)}
    assert dp.run(stream[:1] + stream[2:3]) == [(20, 1, (100, -100))]

    # an unpaired word of a bypassed branch still sets align while the canceller is enabled
    dp = Datapath()
    dp.cancel = True
    dp.bypass = 0b1000
    assert dp.run([{"cycle": 3, "rx": (3, 5, 6)}]) == [(9, 3, (5, 6))] and dp.align

    # meter: a constant word decimates to itself
    meter = Meter(0)
    res = None
    for n in range(64):
        res = meter.word(n, 2, (300, -400), True)
    assert res == (0, 63, rnd(300 * 32767, 15) ** 2 + rnd(-400 * 32767, 15) ** 2, True)
    return True


if __name__ == "__main__":
    self_test()
    print("pimc_model self test passed")
