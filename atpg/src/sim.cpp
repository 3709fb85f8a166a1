#include "atpg.h"

#include <algorithm>
#include <cstring>

// Values are two rails per net: one and zero, both clear for X.

static inline void mux3(u64 s1, u64 s0, u64 a1, u64 a0, u64 b1, u64 b0, u64 &o1, u64 &o0) {
  // s ? a : b
  o1 = (s1 & a1) | (s0 & b1) | (a1 & b1);
  o0 = (s1 & a0) | (s0 & b0) | (a0 & b0);
}

u64 evalGate(const Gate &g, const u64 *i1, const u64 *i0, u64 &o0) {
  size_t n = g.in.size();
  u64 a1, a0;
  switch (g.type) {
  case GateType::Buf:
    o0 = i0[0];
    return i1[0];
  case GateType::Inv:
    o0 = i1[0];
    return i0[0];
  case GateType::And:
  case GateType::Nand:
    a1 = i1[0];
    a0 = i0[0];
    for (size_t k = 1; k < n; k++) {
      a1 &= i1[k];
      a0 |= i0[k];
    }
    if (g.type == GateType::And) {
      o0 = a0;
      return a1;
    }
    o0 = a1;
    return a0;
  case GateType::Or:
  case GateType::Nor:
    a1 = i1[0];
    a0 = i0[0];
    for (size_t k = 1; k < n; k++) {
      a1 |= i1[k];
      a0 &= i0[k];
    }
    if (g.type == GateType::Or) {
      o0 = a0;
      return a1;
    }
    o0 = a1;
    return a0;
  case GateType::Xor:
  case GateType::Xnor:
    a1 = i1[0];
    a0 = i0[0];
    for (size_t k = 1; k < n; k++) {
      u64 b1 = (a1 & i0[k]) | (a0 & i1[k]);
      u64 b0 = (a1 & i1[k]) | (a0 & i0[k]);
      a1 = b1;
      a0 = b0;
    }
    if (g.type == GateType::Xor) {
      o0 = a0;
      return a1;
    }
    o0 = a1;
    return a0;
  default:
    break;
  }
  u64 s1[16], s0[16];
  int top = 0;
  for (uint8_t op : *g.program) {
    if (op < 16) {
      s1[top] = i1[op];
      s0[top] = i0[op];
      top++;
    } else if (op == 16) {
      std::swap(s1[top - 1], s0[top - 1]);
    } else if (op == 17) {
      top--;
      s1[top - 1] &= s1[top];
      s0[top - 1] |= s0[top];
    } else if (op == 18) {
      top--;
      s1[top - 1] |= s1[top];
      s0[top - 1] &= s0[top];
    } else if (op == 19) {
      top--;
      u64 b1 = (s1[top - 1] & s0[top]) | (s0[top - 1] & s1[top]);
      u64 b0 = (s1[top - 1] & s1[top]) | (s0[top - 1] & s0[top]);
      s1[top - 1] = b1;
      s0[top - 1] = b0;
    } else if (op == 20) {
      s1[top] = 0;
      s0[top] = ~0ull;
      top++;
    } else {
      s1[top] = ~0ull;
      s0[top] = 0;
      top++;
    }
  }
  o0 = s0[0];
  return s1[0];
}

static inline void asyncApply(u64 q1, u64 q0, u64 set1, u64 set0, u64 reset1, u64 reset0, u64 &o1, u64 &o0) {
  // RESETN low forces 0, SETN low forces 1 and wins when both are low
  u64 r1, r0;
  mux3(reset1, reset0, q1, q0, 0, ~0ull, r1, r0);
  mux3(set1, set0, r1, r0, ~0ull, 0, o1, o0);
}

void Simulator::evalFrame(Frame &frame, const std::vector<u64> &stateOne, const std::vector<u64> &stateZero,
                          const std::vector<u64> &piOne, const std::vector<u64> &piZero) const {
  size_t nNets = d.nl.netNames.size();
  frame.one.assign(nNets, 0);
  frame.zero.assign(nNets, 0);
  for (size_t n = 0; n < nNets; n++) {
    if (d.nl.netConst[n] == 1)
      frame.one[n] = ~0ull;
    else if (d.nl.netConst[n] == 0)
      frame.zero[n] = ~0ull;
    else if (d.nl.portOfNet[n] >= 0) {
      frame.one[n] = piOne[d.nl.portOfNet[n]];
      frame.zero[n] = piZero[d.nl.portOfNet[n]];
    }
  }
  std::vector<u64> q1(d.flops.size()), q0(d.flops.size());
  for (size_t f = 0; f < d.flops.size(); f++) {
    q1[f] = stateOne[f];
    q0[f] = stateZero[f];
  }
  for (int pass = 0; pass < 8; pass++) {
    for (size_t f = 0; f < d.flops.size(); f++) {
      int qn = d.flops[f].qn;
      if (qn < 0)
        continue;
      frame.one[qn] = q0[f];
      frame.zero[qn] = q1[f];
    }
    u64 i1[16], i0[16];
    for (const Gate &g : d.gates) {
      for (size_t k = 0; k < g.in.size(); k++) {
        i1[k] = frame.one[g.in[k]];
        i0[k] = frame.zero[g.in[k]];
      }
      u64 o0;
      u64 o1 = evalGate(g, i1, i0, o0);
      frame.one[g.out] = o1;
      frame.zero[g.out] = o0;
    }
    bool changed = false;
    for (size_t f = 0; f < d.flops.size(); f++) {
      const Flop &fl = d.flops[f];
      if (fl.scan)
        continue;
      u64 o1, o0;
      asyncApply(stateOne[f], stateZero[f], frame.one[fl.setn], frame.zero[fl.setn], frame.one[fl.resetn],
                 frame.zero[fl.resetn], o1, o0);
      if (o1 != q1[f] || o0 != q0[f]) {
        changed = true;
        q1[f] = o1;
        q0[f] = o0;
      }
    }
    if (!changed)
      return;
  }
  // an asynchronous loop that does not settle is left at X
  for (size_t f = 0; f < d.flops.size(); f++)
    if (!d.flops[f].scan && d.flops[f].qn >= 0)
      frame.one[d.flops[f].qn] = frame.zero[d.flops[f].qn] = 0;
}

void Simulator::capture(const Frame &frame, int domain, const std::vector<u64> &stateOne,
                        const std::vector<u64> &stateZero, std::vector<u64> &nextOne, std::vector<u64> &nextZero,
                        std::vector<u64> *enOne, std::vector<u64> *enZero) const {
  std::vector<u64> e1(d.icgs.size()), e0(d.icgs.size());
  for (size_t i = 0; i < d.icgs.size(); i++) {
    const Icg &icg = d.icgs[i];
    e1[i] = frame.one[icg.ena] | frame.one[icg.se];
    e0[i] = frame.zero[icg.ena] & frame.zero[icg.se];
  }
  nextOne = stateOne;
  nextZero = stateZero;
  for (size_t f = 0; f < d.flops.size(); f++) {
    const Flop &fl = d.flops[f];
    if (fl.domain != domain)
      continue;
    u64 en1 = ~0ull, en0 = 0;
    for (int i : fl.icgs) {
      en1 &= e1[i];
      en0 |= e0[i];
    }
    u64 m1, m0;
    if (fl.scan)
      mux3(frame.one[fl.se], frame.zero[fl.se], frame.one[fl.si], frame.zero[fl.si], frame.one[fl.d],
           frame.zero[fl.d], m1, m0);
    else {
      m1 = frame.one[fl.d];
      m0 = frame.zero[fl.d];
    }
    // non-scan state in the frame already has the asynchronous pins applied
    u64 s1 = stateOne[f], s0 = stateZero[f];
    if (!fl.scan && fl.qn >= 0) {
      s1 = frame.zero[fl.qn];
      s0 = frame.one[fl.qn];
    }
    mux3(en1, en0, m1, m0, s1, s0, nextOne[f], nextZero[f]);
  }
  if (enOne) {
    *enOne = e1;
    *enZero = e0;
  }
}

void Simulator::run(Block &b, int domain, bool transition) const {
  evalFrame(b.f1, b.stateOne, b.stateZero, b.piOne, b.piZero);
  u64 valid = b.count >= 64 ? ~0ull : ((1ull << b.count) - 1);
  if (d.bistFlop >= 0)
    valid &= b.f1.zero[d.flops[d.bistFlop].d];
  if (!transition) {
    capture(b.f1, domain, b.stateOne, b.stateZero, b.nextOne, b.nextZero, &b.enOne, &b.enZero);
    b.state2One = b.stateOne;
    b.state2Zero = b.stateZero;
  } else {
    capture(b.f1, domain, b.stateOne, b.stateZero, b.state2One, b.state2Zero, nullptr, nullptr);
    bool second = !b.pi2One.empty();
    evalFrame(b.f2, b.state2One, b.state2Zero, second ? b.pi2One : b.piOne, second ? b.pi2Zero : b.piZero);
    if (d.bistFlop >= 0)
      valid &= b.f2.zero[d.flops[d.bistFlop].d];
    capture(b.f2, domain, b.state2One, b.state2Zero, b.nextOne, b.nextZero, &b.enOne, &b.enZero);
  }
  b.valid = valid;
}

// FAULT SIMULATION

void FaultSimScratch::init(size_t nets, size_t gates, size_t flops, size_t icgs, size_t pos) {
  one.assign(nets, 0);
  zero.assign(nets, 0);
  stamp.assign(nets, 0);
  queued.assign(gates, 0);
  touched.assign(flops + icgs + pos, 0);
  heap.clear();
  epoch = 0;
}

namespace {

struct Run {
  const Design &d;
  const Block &b;
  const Frame &fr;
  FaultSimScratch &s;
  int domain;
  bool observePo;
  size_t flopBase, icgBase, poBase;

  inline u64 v1(int n) const { return s.stamp[n] == s.epoch ? s.one[n] : fr.one[n]; }
  inline u64 v0(int n) const { return s.stamp[n] == s.epoch ? s.zero[n] : fr.zero[n]; }

  void touchFlop(int f) {
    if (s.touched[flopBase + f] != s.epoch) {
      s.touched[flopBase + f] = s.epoch;
      s.touchedFlops.push_back(f);
    }
  }

  void setNet(int n, u64 o1, u64 o0) {
    s.stamp[n] = s.epoch;
    s.one[n] = o1;
    s.zero[n] = o0;
    for (auto &fo : d.fanout[n]) {
      int g = fo.first;
      if (s.queued[g] != s.epoch) {
        s.queued[g] = s.epoch;
        s.heap.push_back(g);
        std::push_heap(s.heap.begin(), s.heap.end(), std::greater<int>());
      }
    }
    for (const Obs &o : d.obs[n]) {
      switch (o.kind) {
      case ObsKind::FlopD:
      case ObsKind::FlopSi:
      case ObsKind::FlopSe:
        if (d.flops[o.index].domain == domain)
          touchFlop(o.index);
        break;
      case ObsKind::IcgEna:
      case ObsKind::IcgSe:
        if (s.touched[icgBase + o.index] != s.epoch) {
          s.touched[icgBase + o.index] = s.epoch;
          s.touchedIcgs.push_back(o.index);
        }
        break;
      case ObsKind::Po:
        if (observePo && s.touched[poBase + o.index] != s.epoch) {
          s.touched[poBase + o.index] = s.epoch;
          s.touchedPos.push_back(o.index);
        }
        break;
      case ObsKind::AsyncSet:
      case ObsKind::AsyncReset: {
        // pessimistic: a changed asynchronous pin makes the cell unknown where it differs
        const Flop &fl = d.flops[o.index];
        int pin = o.kind == ObsKind::AsyncSet ? fl.setn : fl.resetn;
        u64 diff = (v1(pin) ^ fr.one[pin]) | (v0(pin) ^ fr.zero[pin]);
        if (diff && fl.qn >= 0) {
          u64 q1 = v1(fl.qn) & ~diff, q0 = v0(fl.qn) & ~diff;
          if (q1 != v1(fl.qn) || q0 != v0(fl.qn))
            setNet(fl.qn, q1, q0);
        }
        break;
      }
      }
    }
  }

  void evalAt(int gi, int forcedPos, u64 f1, u64 f0) {
    const Gate &g = d.gates[gi];
    u64 i1[16], i0[16];
    for (size_t k = 0; k < g.in.size(); k++) {
      if ((int)k == forcedPos) {
        i1[k] = f1;
        i0[k] = f0;
      } else {
        i1[k] = v1(g.in[k]);
        i0[k] = v0(g.in[k]);
      }
    }
    u64 o0;
    u64 o1 = evalGate(g, i1, i0, o0);
    if (o1 != v1(g.out) || o0 != v0(g.out))
      setNet(g.out, o1, o0);
  }

  void propagate(int forcedGate, int forcedPos, u64 f1, u64 f0) {
    while (!s.heap.empty()) {
      std::pop_heap(s.heap.begin(), s.heap.end(), std::greater<int>());
      int g = s.heap.back();
      s.heap.pop_back();
      if (g == forcedGate)
        evalAt(g, forcedPos, f1, f0);
      else
        evalAt(g, -1, 0, 0);
    }
  }
};

} // namespace

u64 simulateFault(const Design &d, const Block &b, int domain, bool transition, int pin, int value,
                  FaultSimScratch &s, u64 *possible) {
  const Frame &fr = transition ? b.f2 : b.f1;
  const std::vector<u64> &st1 = transition ? b.state2One : b.stateOne;
  const std::vector<u64> &st0 = transition ? b.state2Zero : b.stateZero;
  const Pin &p = d.nl.pins[pin];
  *possible = 0;
  u64 act = b.valid;
  if (transition)
    act &= value ? b.f1.one[p.net] : b.f1.zero[p.net];
  if (!act)
    return 0;
  // faulty pin value, only where the fault is active
  u64 f1 = value ? (fr.one[p.net] | act) : (fr.one[p.net] & ~act);
  u64 f0 = value ? (fr.zero[p.net] & ~act) : (fr.zero[p.net] | act);
  if (f1 == fr.one[p.net] && f0 == fr.zero[p.net])
    return 0;

  s.epoch++;
  if (s.epoch == 0) {
    std::fill(s.stamp.begin(), s.stamp.end(), 0);
    std::fill(s.queued.begin(), s.queued.end(), 0);
    std::fill(s.touched.begin(), s.touched.end(), 0);
    s.epoch = 1;
  }
  s.touchedFlops.clear();
  s.touchedIcgs.clear();
  s.touchedPos.clear();
  s.heap.clear();
  Run r{d, b, fr, s, domain, !transition, 0, d.flops.size(), d.flops.size() + d.icgs.size()};

  const Cell &cell = d.nl.cells[p.cell];
  const LibCell &lc = d.lib->cells[cell.lib];
  const std::string &pinName = lc.pins[p.libPin].name;
  int forcedFlop = -1, forcedIcg = -1;
  char role = 0;
  int forcedGate = -1, forcedPos = -1;

  if (p.output) {
    r.setNet(p.net, f1, f0);
  } else if (lc.kind == Kind::ScanFlop) {
    if (pinName == "CLK")
      return 0;
    forcedFlop = d.flopOfCell[p.cell];
    role = pinName[0] == 'D' ? 'd' : pinName == "SI" ? 'i' : 'e';
    if (d.flops[forcedFlop].domain != domain)
      return 0;
    r.touchFlop(forcedFlop);
  } else if (lc.kind == Kind::AsyncFlop) {
    const Flop &fl = d.flops[d.flopOfCell[p.cell]];
    if (pinName == "SETN" || pinName == "RESETN") {
      int other = pinName == "SETN" ? fl.resetn : fl.setn;
      u64 q1, q0;
      u64 base1 = st1[d.flopOfCell[p.cell]], base0 = st0[d.flopOfCell[p.cell]];
      if (pinName == "SETN")
        asyncApply(base1, base0, f1, f0, fr.one[other], fr.zero[other], q1, q0);
      else
        asyncApply(base1, base0, fr.one[other], fr.zero[other], f1, f0, q1, q0);
      if (fl.qn >= 0 && (q0 != fr.one[fl.qn] || q1 != fr.zero[fl.qn]))
        r.setNet(fl.qn, q0, q1);
    } else
      return 0;
  } else if (lc.kind == Kind::Icg) {
    forcedIcg = d.icgOfCell[p.cell];
    if (pinName == "CLK")
      return 0;
    role = pinName == "ENA" ? 'a' : 's';
    s.touchedIcgs.push_back(forcedIcg);
    s.touched[r.icgBase + forcedIcg] = s.epoch;
  } else {
    // input of a combinational cell or latch
    for (int k = 0; k < (int)cell.pins.size(); k++) {
      if (cell.pins[k] < 0 || !d.nl.pins[cell.pins[k]].output)
        continue;
      int gi = d.netGate[d.nl.pins[cell.pins[k]].net];
      if (gi < 0)
        continue;
      const Gate &g = d.gates[gi];
      for (int q = 0; q < (int)g.inPin.size(); q++)
        if (g.inPin[q] == pin) {
          forcedGate = gi;
          forcedPos = q;
          r.evalAt(gi, q, f1, f0);
        }
    }
  }
  r.propagate(forcedGate, forcedPos, f1, f0);

  // OBSERVE
  u64 det = 0, pd = 0;
  for (int i : s.touchedIcgs)
    for (int f : d.icgs[i].flops)
      if (d.flops[f].domain == domain)
        r.touchFlop(f);
  for (int f : s.touchedFlops) {
    const Flop &fl = d.flops[f];
    if (!fl.scan || fl.domain != domain)
      continue;
    u64 en1 = ~0ull, en0 = 0;
    for (int i : fl.icgs) {
      const Icg &icg = d.icgs[i];
      u64 a1 = r.v1(icg.ena), a0 = r.v0(icg.ena), e1 = r.v1(icg.se), e0 = r.v0(icg.se);
      if (i == forcedIcg && role == 'a') {
        a1 = f1;
        a0 = f0;
      }
      if (i == forcedIcg && role == 's') {
        e1 = f1;
        e0 = f0;
      }
      en1 &= a1 | e1;
      en0 |= a0 & e0;
    }
    u64 d1 = r.v1(fl.d), d0 = r.v0(fl.d), i1 = r.v1(fl.si), i0 = r.v0(fl.si), e1 = r.v1(fl.se), e0 = r.v0(fl.se);
    if (f == forcedFlop) {
      if (role == 'd') {
        d1 = f1;
        d0 = f0;
      } else if (role == 'i') {
        i1 = f1;
        i0 = f0;
      } else {
        e1 = f1;
        e0 = f0;
      }
    }
    u64 m1, m0, n1, n0;
    mux3(e1, e0, i1, i0, d1, d0, m1, m0);
    mux3(en1, en0, m1, m0, st1[f], st0[f], n1, n0);
    u64 g1 = b.nextOne[f], g0 = b.nextZero[f];
    det |= (g1 & n0) | (g0 & n1);
    pd |= (g1 | g0) & ~(n1 | n0);
  }
  for (int i : s.touchedPos) {
    int n = d.poNet[i];
    u64 g1 = fr.one[n], g0 = fr.zero[n], n1 = r.v1(n), n0 = r.v0(n);
    det |= (g1 & n0) | (g0 & n1);
    pd |= (g1 | g0) & ~(n1 | n0);
  }
  det &= act;
  *possible = pd & act & ~det;
  return det;
}
