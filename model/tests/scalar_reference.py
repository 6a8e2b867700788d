# ----------------------------------------------------------------------------
# scalar_reference.py : sample-by-sample reading of the datapath rules
# ----------------------------------------------------------------------------

# Written independently of model/fixed.py (plain ints, one sample at a time)
# so that the vectorized model can be checked against it.

import math

MOD18 = 1 << 18


def rnd(v, s):
    return v if s == 0 else (v + (1 << (s - 1))) // (1 << s)


def sat(v, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, v))


def table():
    def r(x):
        return math.floor(x + 0.5)
    return ([r(32767 * math.cos(2 * math.pi * a / 1024)) for a in range(1024)],
            [r(32767 * math.sin(2 * math.pi * a / 1024)) for a in range(1024)])


COS, SIN = table()


def sext(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


class ScalarBranch:
    def __init__(self, branch, tx, rx, present, rx_present):
        self.b = branch
        self.tx = tx                    # list of ((re, im), (re, im)) per n
        self.rx = rx                    # list of (re, im)
        self.present = present          # list of bool, the branch's
        self.rx_present = rx_present    # list of bool, the receive sample's
        self.e = [[], []]
        self.v = [[], [], []]
        self.u = [[], [], []]
        self.r = []
        self.byp = []
        self.ok = []
        self.A = [[(0, 0)] * 8 for _ in range(3)]
        self.H = [[(0, 0)] * 8 for _ in range(3)]
        self.B = {}
        self.PT = {}
        self.plan = 0
        self.par = [(0, 0, 0, 0)] * 3
        self.ortho = 0
        self.D = 0
        self.O = [0, 0]
        self.force = 1
        self.lms_en = 0
        self.glob = 0
        self.mu = 0
        self.c = 0
        self.regs_at = []
        self.marks = []
        self.pending = {}
        self.run = 0
        self.written = [[], []]

    # host

    def write(self, n, addr, data):
        if addr in (0x20, 0x21, 0x22):
            return
        if 0x100 + 0x40 * self.b + 0x10 <= addr < 0x100 + 0x40 * self.b + 0x40:
            off = addr - (0x100 + 0x40 * self.b + 0x10)
            t, k, im = off // 16, (off // 2) % 8, off % 2
            old = self.H[t][k]
            self.H[t][k] = (old[0], sext(data, 18)) if im else (sext(data, 18), old[1])
        elif 0x1000 + 0x100 * self.b <= addr < 0x1100 + 0x100 * self.b:
            off = addr - (0x1000 + 0x100 * self.b)
            self.PT[(off // 4, off % 4)] = data & 0xFFFFFFFF
        elif 0x4000 + 0x1000 * self.b <= addr < 0x5000 + 0x1000 * self.b:
            off = addr - (0x4000 + 0x1000 * self.b)
            idx, im = off // 2, off % 2
            p, t, k = idx // 24, (idx % 24) // 8, idx % 8
            if p < 64 and p != self.plan:
                old = self.B.get((p, t, k), (0, 0))
                self.B[(p, t, k)] = (old[0], sext(data, 18)) if im else (sext(data, 18), old[1])

    def command(self, n, kind, plan, d0, d1):
        if kind in (1, 2, 3, 4, 5, 6, 10):
            self.marks.append(n)
        if kind == 8:
            self.mu = d0 & 0xFFFF
        elif kind == 9:
            self.c = d0 & 0xFFFFF
        elif kind == 10:
            self.glob = d0 & 1
        self.regs_at.append((n, self.mu, self.c))
        if kind == 1:
            for t in range(3):
                for k in range(8):
                    self.B[(self.plan, t, k)] = self.A[t][k]
            self.plan = plan
            self.A = [[self.B.get((plan, t, k), (0, 0)) for k in range(8)] for t in range(3)]
            pars = []
            for t in range(3):
                w = self.PT.get((plan, t), 0)
                pars.append(((w >> 31) & 1, (w >> 30) & 1, (w >> 24) & 15, w & 0x3FFFF))
            self.par = pars
            self.ortho = self.PT.get((plan, 3), 0) & 0x1FFFF
        elif kind == 2:
            self.A = [list(row) for row in self.H]
        elif kind == 3:
            self.D = min(d0 & 1023, 1023)
        elif kind == 4:
            self.O = [d0 & (MOD18 - 1), d1 & (MOD18 - 1)]
        elif kind == 5:
            self.force = d0 & 1
        elif kind == 6:
            self.lms_en = d0 & 1

    # datapath

    def _e(self, c, n):
        return self.e[c][n] if n >= 0 else (0, 0)

    def _v(self, t, m):
        return self.v[t][m] if m >= 0 else (0, 0)

    def _u(self, t, n):
        return self.u[t][n] if n >= 0 else (0, 0)

    def _X(self, c, n):
        even = self._e(c, n - 3)
        out = []
        for i in range(2):
            acc = (150 * (self._e(c, n - 3)[i] + self._e(c, n - 2)[i])
                   - 25 * (self._e(c, n - 4)[i] + self._e(c, n - 1)[i])
                   + 3 * (self._e(c, n - 5)[i] + self._e(c, n)[i]))
            out.append(sat(rnd(acc, 8), 16))
        return even, tuple(out)

    def _terms(self, X1, X2):
        en = [p[0] for p in self.par]
        T = [(0, 0), (0, 0), (0, 0)]
        side3 = self.par[0][1]
        p, q = (X2, X1) if side3 else (X1, X2)
        a, b = p
        c, d = q
        g0, g1 = self.par[0][2], self.par[1][2] & 7
        s1r, s1i = sat(rnd(a * a - b * b, 13), 18), sat(rnd(2 * a * b, 13), 18)
        t0 = (sat(rnd(s1r * c + s1i * d, 15 - g0), 18), sat(rnd(s1i * c - s1r * d, 15 - g0), 18))
        mm = sat(rnd(2 * (a * a + b * b) + 3 * (c * c + d * d), 16), 18) - self.ortho
        t1 = (sat(rnd(t0[0] * mm, 14 - g1), 18), sat(rnd(t0[1] * mm, 14 - g1), 18))
        side5 = self.par[2][1]
        p, q = (X2, X1) if side5 else (X1, X2)
        a, b = p
        c, d = q
        g2 = self.par[2][2]
        s1r, s1i = sat(rnd(a * a - b * b, 13), 18), sat(rnd(2 * a * b, 13), 18)
        s3 = (sat(rnd(s1r * a - s1i * b, 15), 18), sat(rnd(s1r * b + s1i * a, 15), 18))
        s2 = (sat(rnd(c * c - d * d, 13), 18), sat(rnd(-2 * c * d, 13), 18))
        t2 = (sat(rnd(s3[0] * s2[0] - s3[1] * s2[1], 17 - g2), 18),
              sat(rnd(s3[0] * s2[1] + s3[1] * s2[0], 17 - g2), 18))
        for t, val in enumerate((t0, t1, t2)):
            T[t] = val if en[t] else (0, 0)
        return T

    def sample(self, n):
        pres = self.present[n]
        self.run = self.run + 1 if pres else 0
        for c in range(2):
            self.written[c].append(self.tx[n][c] if pres else (0, 0))
            src = n - self.D
            self.e[c].append(self.written[c][src] if src >= 0 else (0, 0))
        X = [self._X(c, n) for c in range(2)]
        for s in range(2):
            m = 2 * n + s
            T = self._terms(X[0][s], X[1][s])
            for t in range(3):
                W = self.par[t][3]
                O = self.O[1] if t == 2 else self.O[0]
                phi = (W * (m % MOD18) + O) % MOD18
                C, S = COS[phi >> 8], SIN[phi >> 8]
                tr, ti = T[t]
                self.v[t].append((sat(rnd(tr * C - ti * S, 15), 18), sat(rnd(tr * S + ti * C, 15), 18)))
        for t in range(3):
            vals = []
            for i in range(2):
                def v(j):
                    return self._v(t, 2 * n + j)[i]
                acc = 256 * v(-4) + 150 * (v(-5) + v(-3)) - 25 * (v(-7) + v(-1)) + 3 * (v(-9) + v(1))
                vals.append(sat(rnd(acc, 9), 18))
            self.u[t].append(tuple(vals))
        are = aim = 0
        for t in range(3):
            for k in range(8):
                cr, ci = self.A[t][k]
                ur, ui = self._u(t, n - k)
                are += cr * ur - ci * ui
                aim += cr * ui + ci * ur
        est = (sat(rnd(are, 17), 18), sat(rnd(aim, 17), 18))
        rx = self.rx[n] if self.rx_present[n] else (0, 0)
        byp = self.force == 1 or self.run < self.D + 16
        self.byp.append(byp)
        self.ok.append((not byp) and self.glob == 1 and self.lms_en == 1)
        self.r.append(rx if byp else (sat(rx[0] - est[0], 16), sat(rx[1] - est[1], 16)))

    # block LMS, called at the start of sample a = 256 j + 248 before sample(a)

    def lms(self, j, state_ok_now):
        n0 = 256 * j
        a = n0 + 248
        first = n0 - 7
        if first < 0:
            return False
        if not state_ok_now or not all(self.ok[first:a]) or any(first <= m <= a for m in self.marks):
            return False
        mu = c = 0
        for idx, vmu, vc in self.regs_at:
            if idx <= first:
                mu, c = vmu, vc
        E = 0
        G = {}
        for t in range(3):
            for k in range(8):
                gr = gi = 0
                for i in range(64):
                    ur, ui = self._u(t, n0 + i - k)
                    rr, ri = self.r[n0 + i]
                    E += ur * ur + ui * ui
                    gr += ur * rr + ui * ri
                    gi += ur * ri - ui * rr
                G[(t, k)] = (gr, gi)
        den = min(max((E >> 18) + c, 1), (1 << 24) - 1)
        rec = min((1 << 30) // den, (1 << 24) - 1)
        kk = (rec * mu) >> 16
        for t in range(3):
            for k in range(8):
                new = []
                for i in range(2):
                    g = sat(rnd(G[(t, k)][i], 8), 24)
                    new.append(sat(self.A[t][k][i] + sat(rnd(g * kk, 23), 24), 18))
                self.A[t][k] = tuple(new)
        return True


def simulate(branch, tx, rx, present, rx_present, writes, commands, samples):
    """writes: (index, addr, data); commands: (index, kind, plan, data0, data1), this branch's and the global ones."""
    model = ScalarBranch(branch, tx, rx, present, rx_present)
    for n in range(samples):
        for index, addr, data in writes:
            if index == n:
                model.write(n, addr, data)
        for index, kind, plan, d0, d1 in commands:
            if index == n:
                model.command(n, kind, plan, d0, d1)
        if n % 256 == 248 and (n // 256) % 4 == branch:
            run = model.run + 1 if present[n] else 0
            byp = model.force == 1 or run < model.D + 16
            model.lms(n // 256, (not byp) and model.glob == 1 and model.lms_en == 1)
        model.sample(n)
    return model
