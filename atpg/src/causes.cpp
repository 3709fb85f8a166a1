#include "flow.h"

#include <random>

// CAUSES

Causes findCauses(const Design &d, bool transition) {
  Causes c;
  size_t nNets = d.nl.netNames.size();
  Simulator sim(d);
  std::vector<u64> s1(d.flops.size(), 0), s0(d.flops.size(), 0), p1(d.nl.ports.size(), 0), p0(d.nl.ports.size(), 0);
  for (size_t f = 0; f < d.flops.size(); f++) {
    int v = d.flops[f].scan ? d.flops[f].fixed : d.flops[f].loadState;
    if (v == 1)
      s1[f] = ~0ull;
    else if (v == 0)
      s0[f] = ~0ull;
  }
  for (int i : d.pis) {
    if (d.piHold[i] == 1)
      p1[i] = ~0ull;
    else if (d.piHold[i] == 0)
      p0[i] = ~0ull;
  }
  Frame fr;
  sim.evalFrame(fr, s1, s0, p1, p0);
  c.constant.assign(nNets, 2);
  for (size_t n = 0; n < nNets; n++)
    c.constant[n] = (fr.one[n] & 1) ? 1 : (fr.zero[n] & 1) ? 0 : 2;

  // observation roots, then backwards through gates whose side inputs do not force the output
  c.observable.assign(nNets, 0);
  for (const Flop &f : d.flops) {
    if (!f.scan)
      continue;
    c.observable[f.d] = c.observable[f.se] = 1;
    if (c.constant[f.se] != 0)
      c.observable[f.si] = 1;
  }
  for (const Icg &icg : d.icgs)
    c.observable[icg.ena] = c.observable[icg.se] = 1;
  if (!transition)
    for (int n : d.poNet)
      c.observable[n] = 1;
  for (const Flop &f : d.flops)
    if (!f.scan) {
      c.observable[f.setn] = c.observable[f.resetn] = 1;
    }
  c.pinBlocked.assign(d.nl.pins.size(), 0);
  for (int gi = (int)d.gates.size() - 1; gi >= 0; gi--) {
    const Gate &g = d.gates[gi];
    for (size_t k = 0; k < g.in.size(); k++) {
      u64 i1[16], i0[16];
      for (size_t j = 0; j < g.in.size(); j++) {
        int v = j == k ? 2 : c.constant[g.in[j]];
        i1[j] = v == 1 ? 1 : 0;
        i0[j] = v == 0 ? 1 : 0;
      }
      u64 o0, o1 = evalGate(g, i1, i0, o0);
      bool through = c.observable[g.out] && !((o1 | o0) & 1);
      if (through)
        c.observable[g.in[k]] = 1;
      else
        c.pinBlocked[g.inPin[k]] = 1;
    }
  }
  // domains whose cells can change a net between the launch and the capture frame
  c.launch.assign(nNets, 0);
  for (const Flop &f : d.flops)
    if (f.qn >= 0 && f.domain >= 0 && f.domain < 2)
      c.launch[f.qn] |= (uint8_t)(1 << f.domain);
  for (int i : d.pis)
    c.launch[d.nl.ports[i].net] |= d.piChange[i];
  for (const Gate &g : d.gates) {
    uint8_t m = 0;
    for (int n : g.in)
      m |= c.launch[n];
    c.launch[g.out] |= m;
  }
  return c;
}


// Candidates for a proof of untestability: a net that the constraints hold at the stuck value, no path
// to an observation point past the held values, or, for a transition, no cell of the pulsed domain
// feeding the net and no input that may change between the pulses.
bool Causes::untestable(const Design &d, int fault, bool transition, int domain) const {
  int pin = fault / 2, value = fault & 1;
  const Pin &p = d.nl.pins[pin];
  int c = constant[p.net];
  if (c == value || (transition && c != 2))
    return true;
  if (transition && !(launch[p.net] >> domain & 1))
    return true;
  const LibCell &lc = d.lib->cells[d.nl.cells[p.cell].lib];
  if (p.output || lc.kind == Kind::ScanFlop || lc.kind == Kind::Icg || lc.kind == Kind::AsyncFlop)
    return !observable[p.net];
  return pinBlocked[pin] != 0;
}

// REGISTERS THAT CHANGE IN THE LAUNCH FRAME
// For the report only: random loads under the test constraints, one launch pulse of each domain, and
// the registers whose state differs after it. A net that no changed register feeds cannot launch in
// those frames, which points at registers held by the constraints or by logic that the test cannot move.
void findChanging(const Design &d, Causes &c, uint64_t seed, int blocks) {
  std::mt19937_64 rng(seed);
  Simulator sim(d);
  c.changing.assign(d.flops.size(), 0);
  c.randomFrames = blocks * 64;
  for (int domain = 0; domain < 2; domain++)
    for (int k = 0; k < blocks; k++) {
      Block b;
      b.count = 64;
      b.stateOne.assign(d.flops.size(), 0);
      b.stateZero.assign(d.flops.size(), 0);
      b.piOne.assign(d.nl.ports.size(), 0);
      b.piZero.assign(d.nl.ports.size(), 0);
      for (size_t f = 0; f < d.flops.size(); f++) {
        const Flop &fl = d.flops[f];
        if (!fl.scan) {
          if (fl.loadState == 1)
            b.stateOne[f] = ~0ull;
          else if (fl.loadState == 0)
            b.stateZero[f] = ~0ull;
          continue;
        }
        u64 w = fl.fixed >= 0 ? (fl.fixed ? ~0ull : 0) : rng();
        b.stateOne[f] = w;
        b.stateZero[f] = ~w;
      }
      for (int i : d.pis) {
        int h = d.piHold[i];
        if (h == 2)
          continue;
        u64 w = h == 1 ? ~0ull : h == 0 ? 0 : rng();
        if (h < 0 && d.nl.ports[i].name.find("rst_n") != std::string::npos)
          w |= rng() | rng();
        b.piOne[i] = w;
        b.piZero[i] = ~w;
      }
      sim.run(b, domain, true);
      for (size_t f = 0; f < d.flops.size(); f++) {
        if (d.flops[f].domain != domain)
          continue;
        u64 changed = ((b.stateOne[f] & b.state2Zero[f]) | (b.stateZero[f] & b.state2One[f])) & b.valid;
        if (changed)
          c.changing[f] |= (uint8_t)(1 << domain);
      }
    }
  size_t nNets = d.nl.netNames.size();
  c.reach.assign(nNets, 0);
  for (size_t f = 0; f < d.flops.size(); f++)
    if (d.flops[f].qn >= 0)
      c.reach[d.flops[f].qn] |= c.changing[f];
  for (const Gate &g : d.gates) {
    uint8_t m = 0;
    for (int n : g.in)
      m |= c.reach[n];
    c.reach[g.out] |= m;
  }
}
