#include "atpg.h"

#include <cadical.hpp>

#include <algorithm>

struct SatEngine {
  const Design &d;
  CaDiCaL::Solver *solver = nullptr;
  int vars = 0;
  int truth = 0;
  uint32_t epoch = 0;
  std::vector<uint32_t> goodStamp[2], coneStamp, faultStamp, piStamp, pi2Stamp, stateStamp;
  std::vector<int> goodLit[2], faultLit, piLit, pi2Lit, stateLit;
  std::vector<int> coneNets;
  int domain = 0;
  bool transition = false, freeMode = false;
  int sitePin = -1, siteValue = 0, siteNet = -1, siteGate = -1, sitePos = -1;

  explicit SatEngine(const Design &design) : d(design) {
    size_t n = d.nl.netNames.size();
    for (int f = 0; f < 2; f++) {
      goodStamp[f].assign(n, 0);
      goodLit[f].assign(n, 0);
    }
    coneStamp.assign(n, 0);
    faultStamp.assign(n, 0);
    faultLit.assign(n, 0);
    piStamp.assign(d.nl.ports.size(), 0);
    piLit.assign(d.nl.ports.size(), 0);
    pi2Stamp.assign(d.nl.ports.size(), 0);
    pi2Lit.assign(d.nl.ports.size(), 0);
    stateStamp.assign(d.flops.size(), 0);
    stateLit.assign(d.flops.size(), 0);
  }
  ~SatEngine() { delete solver; }

  int fresh() { return ++vars; }
  bool conflict = false;
  void clause(std::initializer_list<int> lits) {
    for (int l : lits)
      solver->add(l);
    solver->add(0);
  }
  // unit clause on a literal that may be a constant
  void require(int lit) {
    if (lit == truth)
      return;
    if (lit == -truth)
      conflict = true;
    else
      clause({lit});
  }
  int andLits(const std::vector<int> &in) {
    int a = fresh();
    for (int x : in)
      clause({-a, x});
    for (int x : in)
      solver->add(-x);
    solver->add(a);
    solver->add(0);
    return a;
  }
  int orLits(const std::vector<int> &in) {
    std::vector<int> neg;
    for (int x : in)
      neg.push_back(-x);
    return -andLits(neg);
  }
  int xorLit(int x, int y) {
    int a = fresh();
    clause({-a, x, y});
    clause({-a, -x, -y});
    clause({a, -x, y});
    clause({a, x, -y});
    return a;
  }
  int muxLit(int s, int a, int b) {
    int o = fresh();
    clause({-s, -a, o});
    clause({-s, a, -o});
    clause({s, -b, o});
    clause({s, b, -o});
    return o;
  }
  int exprLit(const Expr &e, int n, const std::vector<int> &in) {
    const ExprNode &x = e.nodes[n];
    switch (x.op) {
    case 'v':
      return in[x.var];
    case '0':
      return -truth;
    case '1':
      return truth;
    case '!':
      return -exprLit(e, x.a, in);
    case '&':
      return andLits({exprLit(e, x.a, in), exprLit(e, x.b, in)});
    case '|':
      return orLits({exprLit(e, x.a, in), exprLit(e, x.b, in)});
    default:
      return xorLit(exprLit(e, x.a, in), exprLit(e, x.b, in));
    }
  }
  int gateLit(const Gate &g, const std::vector<int> &in) {
    switch (g.type) {
    case GateType::Buf:
      return in[0];
    case GateType::Inv:
      return -in[0];
    case GateType::And:
      return andLits(in);
    case GateType::Nand:
      return -andLits(in);
    case GateType::Or:
      return orLits(in);
    case GateType::Nor:
      return -orLits(in);
    default:
      return exprLit(*g.expr, g.expr->root, in);
    }
  }

  // a changing port takes its own value in the capture frame of a transition test
  int pi(int port, int frame = 0) {
    if (frame == 1 && transition && d.changes(port, domain)) {
      if (pi2Stamp[port] != epoch) {
        pi2Stamp[port] = epoch;
        pi2Lit[port] = fresh();
      }
      return pi2Lit[port];
    }
    if (piStamp[port] == epoch)
      return piLit[port];
    int hold = d.piHold[port];
    int lit;
    bool clock = port == d.clockPort[0] || port == d.clockPort[1] || port == d.clockPort[2];
    if (clock)
      lit = -truth;
    else if (!freeMode && (hold == 0 || hold == 1))
      lit = hold ? truth : -truth;
    else
      lit = fresh();
    piStamp[port] = epoch;
    piLit[port] = lit;
    return lit;
  }

  int state(int f) {
    if (stateStamp[f] == epoch)
      return stateLit[f];
    const Flop &fl = d.flops[f];
    int lit;
    if (!freeMode && fl.fixed >= 0)
      lit = fl.fixed ? truth : -truth;
    else if (!fl.scan && !freeMode && fl.loadState != 2)
      lit = fl.loadState ? truth : -truth;
    else
      lit = fresh();
    stateStamp[f] = epoch;
    stateLit[f] = lit;
    return lit;
  }

  int enable(int frame, int f, int forcedIcg, char role, int forcedLit, bool faulty) {
    std::vector<int> terms;
    for (int i : d.flops[f].icgs) {
      const Icg &icg = d.icgs[i];
      int a = faulty ? fault(icg.ena) : good(frame, icg.ena);
      int s = faulty ? fault(icg.se) : good(frame, icg.se);
      if (i == forcedIcg && role == 'a')
        a = forcedLit;
      if (i == forcedIcg && role == 's')
        s = forcedLit;
      terms.push_back(orLits({a, s}));
    }
    if (terms.empty())
      return truth;
    if (terms.size() == 1)
      return terms[0];
    return andLits(terms);
  }

  int next(int frame, int f) {
    const Flop &fl = d.flops[f];
    int st = frame == 0 ? state(f) : -good(1, fl.qn);
    int m;
    if (fl.scan)
      m = muxLit(good(frame, fl.se), good(frame, fl.si), good(frame, fl.d));
    else
      m = good(frame, fl.d);
    int en = enable(frame, f, -1, 0, 0, false);
    return muxLit(en, m, st);
  }

  int good(int frame, int net) {
    if (goodStamp[frame][net] == epoch)
      return goodLit[frame][net];
    int lit;
    if (d.nl.netConst[net] >= 0)
      lit = d.nl.netConst[net] ? truth : -truth;
    else if (d.nl.portOfNet[net] >= 0)
      lit = pi(d.nl.portOfNet[net], frame);
    else if (d.netGate[net] >= 0) {
      const Gate &g = d.gates[d.netGate[net]];
      std::vector<int> in;
      for (int n : g.in)
        in.push_back(good(frame, n));
      lit = gateLit(g, in);
    } else {
      int drv = d.nl.driver[net];
      int f = drv >= 0 ? d.flopOfCell[d.nl.pins[drv].cell] : -1;
      if (f >= 0 && d.flops[f].qn == net) {
        const Flop &fl = d.flops[f];
        if (frame == 0)
          lit = -state(f);
        else if (fl.domain != domain)
          lit = good(0, net);
        else if (fl.scan)
          lit = -next(0, f);
        else
          lit = fresh();
      } else
        lit = fresh(); // macro output or undriven net
    }
    goodStamp[frame][net] = epoch;
    goodLit[frame][net] = lit;
    return lit;
  }

  int last() const { return transition ? 1 : 0; }

  // THREE-VALUED ENCODING
  // Each net carries a one rail and a zero rail, both false for X, as in the simulator. A test found
  // here holds whatever the unknown sources are.
  struct Rail {
    int one, zero;
  };
  std::vector<uint32_t> railStamp[2], railBusy[2], faultRailStamp;
  std::vector<Rail> rail[2], faultRail;

  void initRails() {
    size_t n = d.nl.netNames.size();
    for (int f = 0; f < 2; f++) {
      railStamp[f].assign(n, 0);
      railBusy[f].assign(n, 0);
      rail[f].assign(n, {0, 0});
    }
    faultRailStamp.assign(n, 0);
    faultRail.assign(n, {0, 0});
  }
  Rail unknown() const { return {-truth, -truth}; }
  Rail constant(int v) const { return v ? Rail{truth, -truth} : Rail{-truth, truth}; }
  Rail binary(int lit) const { return {lit, -lit}; }
  static Rail invert(Rail a) { return {a.zero, a.one}; }
  Rail andRails(const std::vector<Rail> &in) {
    std::vector<int> ones, zeros;
    for (const Rail &r : in) {
      ones.push_back(r.one);
      zeros.push_back(r.zero);
    }
    return {andLits(ones), orLits(zeros)};
  }
  Rail orRails(const std::vector<Rail> &in) { 
    std::vector<Rail> neg;
    for (const Rail &r : in)
      neg.push_back(invert(r));
    return invert(andRails(neg));
  }
  Rail xorRails(Rail a, Rail b) {
    return {orLits({andLits({a.one, b.zero}), andLits({a.zero, b.one})}),
            orLits({andLits({a.one, b.one}), andLits({a.zero, b.zero})})};
  }
  Rail muxRails(Rail s, Rail a, Rail b) {
    return {orLits({andLits({s.one, a.one}), andLits({s.zero, b.one}), andLits({a.one, b.one})}),
            orLits({andLits({s.one, a.zero}), andLits({s.zero, b.zero}), andLits({a.zero, b.zero})})};
  }
  Rail exprRails(const Expr &e, int n, const std::vector<Rail> &in) {
    const ExprNode &x = e.nodes[n];
    switch (x.op) {
    case 'v':
      return in[x.var];
    case '0':
      return constant(0);
    case '1':
      return constant(1);
    case '!':
      return invert(exprRails(e, x.a, in));
    case '&':
      return andRails({exprRails(e, x.a, in), exprRails(e, x.b, in)});
    case '|':
      return orRails({exprRails(e, x.a, in), exprRails(e, x.b, in)});
    default:
      return xorRails(exprRails(e, x.a, in), exprRails(e, x.b, in));
    }
  }
  Rail gateRails(const Gate &g, const std::vector<Rail> &in) {
    switch (g.type) {
    case GateType::Buf:
      return in[0];
    case GateType::Inv:
      return invert(in[0]);
    case GateType::And:
      return andRails(in);
    case GateType::Nand:
      return invert(andRails(in));
    case GateType::Or:
      return orRails(in);
    case GateType::Nor:
      return invert(orRails(in));
    case GateType::Xor:
    case GateType::Xnor: {
      Rail a = in[0];
      for (size_t k = 1; k < in.size(); k++)
        a = xorRails(a, in[k]);
      return g.type == GateType::Xor ? a : invert(a);
    }
    default:
      return exprRails(*g.expr, g.expr->root, in);
    }
  }
  Rail piRail(int port, int frame) {
    if (d.piHold[port] == 2 && port != d.clockPort[0] && port != d.clockPort[1] && port != d.clockPort[2])
      return unknown(); // scan_in outside the shift
    int lit = pi(port, frame);
    return binary(lit);
  }
  Rail asyncRails(Rail q, Rail set, Rail reset) {
    Rail r = muxRails(reset, q, constant(0));
    return muxRails(set, r, constant(1));
  }
  Rail enableRails(int frame, int f, int forcedIcg, char role, Rail forced, bool faulty) {
    std::vector<Rail> terms;
    for (int i : d.flops[f].icgs) {
      const Icg &icg = d.icgs[i];
      Rail a = faulty ? faultRails(icg.ena) : goodRails(frame, icg.ena);
      Rail s = faulty ? faultRails(icg.se) : goodRails(frame, icg.se);
      if (i == forcedIcg && role == 'a')
        a = forced;
      if (i == forcedIcg && role == 's')
        s = forced;
      terms.push_back(orRails({a, s}));
    }
    if (terms.empty())
      return constant(1);
    return terms.size() == 1 ? terms[0] : andRails(terms);
  }
  // state held by a cell in a frame, before the edge that ends the frame
  Rail stateRails(int frame, int f) {
    const Flop &fl = d.flops[f];
    if (fl.scan)
      return frame == 0 ? binary(state(f)) : invert(goodRails(1, fl.qn));
    return invert(goodRails(frame, fl.qn));
  }
  Rail nextRails(int frame, int f) {
    const Flop &fl = d.flops[f];
    Rail m = fl.scan ? muxRails(goodRails(frame, fl.se), goodRails(frame, fl.si), goodRails(frame, fl.d))
                     : goodRails(frame, fl.d);
    return muxRails(enableRails(frame, f, -1, 0, unknown(), false), m, stateRails(frame, f));
  }
  Rail goodRails(int frame, int net) {
    if (railStamp[frame][net] == epoch)
      return rail[frame][net];
    if (railBusy[frame][net] == epoch)
      return unknown(); // asynchronous loop
    railBusy[frame][net] = epoch;
    Rail r;
    if (d.nl.netConst[net] >= 0)
      r = constant(d.nl.netConst[net]);
    else if (d.nl.portOfNet[net] >= 0)
      r = piRail(d.nl.portOfNet[net], frame);
    else if (d.netGate[net] >= 0) {
      const Gate &g = d.gates[d.netGate[net]];
      std::vector<Rail> in;
      for (int n : g.in)
        in.push_back(goodRails(frame, n));
      r = gateRails(g, in);
    } else {
      int drv = d.nl.driver[net];
      int f = drv >= 0 ? d.flopOfCell[d.nl.pins[drv].cell] : -1;
      if (f >= 0 && d.flops[f].qn == net) {
        const Flop &fl = d.flops[f];
        if (fl.scan)
          r = frame == 0 ? invert(binary(state(f))) : fl.domain != domain ? goodRails(0, net) : invert(nextRails(0, f));
        else {
          Rail q;
          if (frame == 0)
            q = fl.loadState == 2 ? unknown() : constant(fl.loadState);
          else if (fl.domain != domain)
            q = invert(goodRails(0, net));
          else
            q = nextRails(0, f);
          r = invert(asyncRails(q, goodRails(frame, fl.setn), goodRails(frame, fl.resetn)));
        }
      } else
        r = unknown();
    }
    railStamp[frame][net] = epoch;
    rail[frame][net] = r;
    return r;
  }
  Rail faultRails(int net) {
    if (coneStamp[net] != epoch)
      return goodRails(last(), net);
    if (faultRailStamp[net] == epoch)
      return faultRail[net];
    Rail r;
    if (net == siteNet && siteGate < 0)
      r = constant(siteValue);
    else {
      int gi = d.netGate[net];
      if (gi < 0)
        r = unknown();
      else {
        const Gate &g = d.gates[gi];
        std::vector<Rail> in;
        for (size_t k = 0; k < g.in.size(); k++)
          in.push_back(gi == siteGate && (int)k == sitePos ? constant(siteValue) : faultRails(g.in[k]));
        r = gateRails(g, in);
      }
    }
    faultRailStamp[net] = epoch;
    faultRail[net] = r;
    return r;
  }
  int differ(Rail g, Rail f) { return orLits({andLits({g.one, f.zero}), andLits({g.zero, f.one})}); }

  int fault(int net) {
    if (coneStamp[net] != epoch)
      return good(last(), net);
    if (faultStamp[net] == epoch)
      return faultLit[net];
    int lit;
    if (net == siteNet && siteGate < 0)
      lit = siteValue ? truth : -truth;
    else {
      int gi = d.netGate[net];
      if (gi < 0) {
        // a non-scan cell reached through its asynchronous pins: left free
        lit = fresh();
      } else {
        const Gate &g = d.gates[gi];
        std::vector<int> in;
        for (size_t k = 0; k < g.in.size(); k++)
          in.push_back(gi == siteGate && (int)k == sitePos ? (siteValue ? truth : -truth) : fault(g.in[k]));
        lit = gateLit(g, in);
      }
    }
    faultStamp[net] = epoch;
    faultLit[net] = lit;
    return lit;
  }
};

SatEngine *makeSatEngine(const Design &design) { return new SatEngine(design); }
void freeSat(SatEngine *engine) { delete engine; }

void Cube::clear(size_t flops, size_t ports) {
  state.assign(flops, -1);
  pi.assign(ports, -1);
  pi2.assign(ports, -1);
}

SatResult satGenerate(SatEngine &e, int pin, int value, int domain, bool transition, bool freeMode, Cube &cube,
                      bool useCube, long conflicts, bool threeValued) {
  const Design &d = e.d;
  if (threeValued && e.railStamp[0].empty())
    e.initRails();
  delete e.solver;
  e.solver = new CaDiCaL::Solver;
  e.epoch++;
  e.vars = 0;
  e.truth = e.fresh();
  e.clause({e.truth});
  e.conflict = false;
  e.domain = domain;
  e.transition = transition;
  e.freeMode = freeMode;
  e.sitePin = pin;
  e.siteValue = value;
  const Pin &p = d.nl.pins[pin];
  const Cell &cell = d.nl.cells[p.cell];
  const LibCell &lc = d.lib->cells[cell.lib];
  const std::string &pinName = lc.pins[p.libPin].name;
  e.siteNet = -1;
  e.siteGate = -1;
  e.sitePos = -1;
  int forcedFlop = -1, forcedIcg = -1;
  char role = 0;
  std::vector<int> startNets;
  int lastFrame = transition ? 1 : 0;
  int stuck = value ? e.truth : -e.truth;

  if (p.output) {
    e.siteNet = p.net;
    startNets.push_back(p.net);
  } else if (lc.kind == Kind::ScanFlop) {
    // clock pins are not modelled by the SAT encoding, so no proof is claimed for them
    if (pinName == "CLK")
      return SatResult::Abort;
    forcedFlop = d.flopOfCell[p.cell];
    role = pinName == "D" ? 'd' : pinName == "SI" ? 'i' : 'e';
  } else if (lc.kind == Kind::Icg) {
    if (pinName == "CLK")
      return SatResult::Abort;
    forcedIcg = d.icgOfCell[p.cell];
    role = pinName == "ENA" ? 'a' : 's';
  } else if (lc.kind == Kind::AsyncFlop) {
    // Under the constraints a non-scan cell is observed only through its output in the frames. D is
    // sampled by the last pulse, whose state is never unloaded. The asynchronous pins and the clock
    // of a transition fault act inside the frames and are not encoded.
    if (!freeMode) {
      if (pinName == "SETN" || pinName == "RESETN" || (pinName == "CLK" && transition))
        return SatResult::Abort;
      return SatResult::Untestable;
    }
  } else if ((lc.kind == Kind::LatchLow || lc.kind == Kind::LatchHigh) && pinName == "CLK") {
    return SatResult::Abort;
  } else {
    for (int k = 0; k < (int)cell.pins.size(); k++) {
      int op = cell.pins[k];
      if (op < 0 || !d.nl.pins[op].output)
        continue;
      int gi = d.netGate[d.nl.pins[op].net];
      if (gi < 0)
        continue;
      for (int q = 0; q < (int)d.gates[gi].inPin.size(); q++)
        if (d.gates[gi].inPin[q] == pin) {
          e.siteGate = gi;
          e.sitePos = q;
          startNets.push_back(d.gates[gi].out);
        }
    }
  }

  // FANOUT CONE
  std::vector<int> &cone = e.coneNets;
  cone.clear();
  for (int n : startNets)
    if (e.coneStamp[n] != e.epoch) {
      e.coneStamp[n] = e.epoch;
      cone.push_back(n);
    }
  for (size_t i = 0; i < cone.size(); i++) {
    int n = cone[i];
    for (auto &fo : d.fanout[n]) {
      int out = d.gates[fo.first].out;
      if (e.coneStamp[out] != e.epoch) {
        e.coneStamp[out] = e.epoch;
        cone.push_back(out);
      }
    }
  }

  // OBSERVATION
  std::vector<int> diffs;
  std::vector<int> observed;
  std::vector<uint8_t> seen;
  auto addFlop = [&](int f) {
    if (std::find(observed.begin(), observed.end(), f) == observed.end())
      observed.push_back(f);
  };
  if (!freeMode) {
    if (forcedFlop >= 0 && d.flops[forcedFlop].domain == domain)
      addFlop(forcedFlop);
    if (forcedIcg >= 0)
      for (int f : d.icgs[forcedIcg].flops)
        if (d.flops[f].domain == domain && d.flops[f].scan)
          addFlop(f);
    for (int n : cone)
      for (const Obs &o : d.obs[n]) {
        switch (o.kind) {
        case ObsKind::FlopD:
        case ObsKind::FlopSi:
        case ObsKind::FlopSe:
          if (d.flops[o.index].domain == domain)
            addFlop(o.index);
          break;
        case ObsKind::IcgEna:
        case ObsKind::IcgSe:
          for (int f : d.icgs[o.index].flops)
            if (d.flops[f].domain == domain && d.flops[f].scan)
              addFlop(f);
          break;
        case ObsKind::Po:
          if (!transition)
            diffs.push_back(threeValued ? e.differ(e.goodRails(0, n), e.faultRails(n))
                                        : e.xorLit(e.good(0, n), e.fault(n)));
          break;
        case ObsKind::AsyncSet:
        case ObsKind::AsyncReset:
          // optimistic: counted as observed, the pattern is checked by simulation
          if (!threeValued)
            diffs.push_back(e.xorLit(e.good(lastFrame, n), e.fault(n)));
          break;
        }
      }
    if (threeValued)
      for (int f : observed) {
        const Flop &fl = d.flops[f];
        SatEngine::Rail forced = e.constant(value);
        SatEngine::Rail st = e.stateRails(lastFrame, f);
        SatEngine::Rail fd = e.faultRails(fl.d), fi = e.faultRails(fl.si), fs = e.faultRails(fl.se);
        if (f == forcedFlop) {
          if (role == 'd')
            fd = forced;
          else if (role == 'i')
            fi = forced;
          else
            fs = forced;
        }
        SatEngine::Rail gn = e.nextRails(lastFrame, f);
        SatEngine::Rail fn = e.muxRails(e.enableRails(lastFrame, f, forcedIcg, role, forced, true),
                                        e.muxRails(fs, fi, fd), st);
        diffs.push_back(e.differ(gn, fn));
      }
    for (int f : observed) {
      if (threeValued)
        break;
      const Flop &fl = d.flops[f];
      int st = lastFrame == 0 ? e.state(f) : -e.good(1, fl.qn);
      int gd = e.good(lastFrame, fl.d), gi = e.good(lastFrame, fl.si), gs = e.good(lastFrame, fl.se);
      int fd = e.fault(fl.d), fi = e.fault(fl.si), fs = e.fault(fl.se);
      if (f == forcedFlop) {
        if (role == 'd')
          fd = stuck;
        else if (role == 'i')
          fi = stuck;
        else
          fs = stuck;
      }
      int gn = e.muxLit(e.enable(lastFrame, f, -1, 0, 0, false), e.muxLit(gs, gi, gd), st);
      int fn = e.muxLit(e.enable(lastFrame, f, forcedIcg, role, stuck, true), e.muxLit(fs, fi, fd), st);
      diffs.push_back(e.xorLit(gn, fn));
    }
  } else {
    // every flop input, macro input and output is observed
    auto direct = [&](int n, int forced) {
      int g = e.good(0, n);
      int f = forced ? stuck : e.fault(n);
      diffs.push_back(e.xorLit(g, f));
    };
    if (forcedFlop >= 0) {
      const Flop &fl = d.flops[forcedFlop];
      direct(role == 'd' ? fl.d : role == 'i' ? fl.si : fl.se, 1);
    }
    if (forcedIcg >= 0) {
      const Icg &icg = d.icgs[forcedIcg];
      direct(role == 'a' ? icg.ena : icg.se, 1);
    }
    if (lc.kind == Kind::AsyncFlop && !p.output)
      direct(p.net, 1);
    for (int n : cone) {
      bool observe = !d.obs[n].empty();
      for (int sp : d.nl.sinks[n]) {
        const LibCell &sl = d.lib->cells[d.nl.cells[d.nl.pins[sp].cell].lib];
        if (sl.kind == Kind::Macro || sl.kind == Kind::AsyncFlop)
          observe = true;
      }
      if (observe)
        direct(n, 0);
    }
  }
  if (diffs.empty())
    return SatResult::Untestable;
  for (int x : diffs)
    e.solver->add(x);
  e.solver->add(0);

  // ACTIVATION AND CONSTRAINTS
  if (threeValued) {
    if (transition) {
      SatEngine::Rail g0 = e.goodRails(0, p.net);
      e.require(value ? g0.one : g0.zero);
    }
    if (d.bistFlop >= 0) {
      int dn = d.flops[d.bistFlop].d;
      e.require(e.goodRails(0, dn).zero);
      if (transition)
        e.require(e.goodRails(1, dn).zero);
    }
  } else if (transition) {
    int g0 = e.good(0, p.net);
    e.require(value ? g0 : -g0);
  }
  if (!freeMode && !threeValued && d.bistFlop >= 0) {
    int dn = d.flops[d.bistFlop].d;
    e.require(-e.good(0, dn));
    if (transition)
      e.require(-e.good(1, dn));
  }

  if (e.conflict)
    return SatResult::Untestable;

  // SOLVE
  auto assume = [&]() {
    for (size_t i = 0; i < cube.pi.size(); i++)
      if (cube.pi[i] >= 0 && e.piStamp[i] == e.epoch) {
        int l = e.piLit[i];
        if (l != e.truth && l != -e.truth)
          e.solver->assume(cube.pi[i] ? l : -l);
      }
    for (size_t i = 0; i < cube.pi2.size(); i++)
      if (cube.pi2[i] >= 0 && e.pi2Stamp[i] == e.epoch)
        e.solver->assume(cube.pi2[i] ? e.pi2Lit[i] : -e.pi2Lit[i]);
    for (size_t f = 0; f < cube.state.size(); f++)
      if (cube.state[f] >= 0 && e.stateStamp[f] == e.epoch) {
        int l = e.stateLit[f];
        if (l != e.truth && l != -e.truth)
          e.solver->assume(cube.state[f] ? l : -l);
      }
  };
  if (useCube)
    assume();
  e.solver->limit("conflicts", (int)conflicts);
  int r = e.solver->solve();
  if (r == 20 && useCube)
    return SatResult::Conflict;
  if (r == 0)
    return SatResult::Abort;
  if (r == 20)
    return SatResult::Untestable;

  if (getenv("ATPG_DEBUG") && !threeValued) {
    auto val = [&](int lit) { return e.solver->val(lit) > 0 ? 1 : 0; };
    std::printf("debug sat site f1 %d f2 %d\n", val(e.good(0, p.net)), transition ? val(e.good(1, p.net)) : -1);
    for (size_t k = 0; k < observed.size(); k++)
      if (val(diffs[diffs.size() - observed.size() + k]))
        std::printf("debug sat observes %s\n", d.nl.cells[d.flops[observed[k]].cell].name.c_str());
  }

  // CUBE
  if (!freeMode) {
    for (size_t i = 0; i < cube.pi.size(); i++)
      if (e.piStamp[i] == e.epoch) {
        int l = e.piLit[i];
        if (l == e.truth || l == -e.truth)
          continue;
        if (d.piHold[i] == 2)
          continue;
        cube.pi[i] = e.solver->val(l) > 0 ? 1 : 0;
      }
    for (size_t i = 0; i < cube.pi2.size(); i++)
      if (e.pi2Stamp[i] == e.epoch)
        cube.pi2[i] = e.solver->val(e.pi2Lit[i]) > 0 ? 1 : 0;
    for (size_t f = 0; f < cube.state.size(); f++)
      if (e.stateStamp[f] == e.epoch && d.flops[f].scan) {
        int l = e.stateLit[f];
        if (l == e.truth || l == -e.truth)
          continue;
        cube.state[f] = e.solver->val(l) > 0 ? 1 : 0;
      }
  }
  return SatResult::Test;
}
