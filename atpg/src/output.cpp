#include "flow.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <tuple>
#include <sstream>

// NAMES

std::string copyOf(const Design &d, int cell) {
  int c = d.nl.cells[cell].copy;
  return c < 0 ? "top" : d.nl.copyNames[c];
}

std::string levelOf(const Design &d, int cell) {
  if (d.nl.cells[cell].copy >= 0 || d.nl.top != "pfd_top")
    return "part";
  return "top";
}

// up to two hierarchy levels below the copy, leaving out the leaf name
static std::string unitFromName(const Design &d, const std::string &name, int copy) {
  size_t start = 0;
  if (copy >= 0) {
    const std::string &c = d.nl.copyNames[copy];
    if (name.size() > c.size() && name.compare(0, c.size(), c) == 0 && name[c.size()] == '/')
      start = c.size() + 1;
  }
  // clock tree nets carry a hierarchical name after a prefix of their own
  if (name.compare(start, 2, "u_") != 0)
    return "";
  size_t first = name.find('/', start);
  if (first == std::string::npos)
    return "";
  size_t second = name.find('/', first + 1);
  if (second == std::string::npos || name.compare(first + 1, 2, "u_") != 0)
    return name.substr(start, first - start);
  return name.substr(start, second - start);
}

// A cell with a flat name takes the unit of the nearest named cell or net, searching its output nets,
// then the cells they feed, then the cells feeding it, and so on outwards within its own copy.
void Flow::attributeUnits() {
  size_t cells = d.nl.cells.size();
  unitNames.assign(cells, "");
  auto named = [&](int c) {
    std::string u = unitFromName(d, d.nl.cells[c].name, d.nl.cells[c].copy);
    if (!u.empty())
      return u;
    for (int p : d.nl.cells[c].pins)
      if (p >= 0 && d.nl.pins[p].output) {
        u = unitFromName(d, d.nl.netNames[d.nl.pins[p].net], d.nl.cells[c].copy);
        if (!u.empty())
          return u;
      }
    return u;
  };
  std::vector<std::string> own(cells);
  for (size_t c = 0; c < cells; c++)
    own[c] = named((int)c);
  std::vector<uint32_t> seen(cells, 0);
  uint32_t stamp = 0;
  long attributed = 0, glue = 0;
  for (size_t c = 0; c < cells; c++) {
    if (!own[c].empty()) {
      unitNames[c] = own[c];
      continue;
    }
    stamp++;
    seen[c] = stamp;
    std::vector<int> frontier{(int)c};
    std::string found;
    for (int depth = 0; depth < 6 && found.empty() && !frontier.empty(); depth++) {
      std::vector<int> next;
      for (int side = 0; side < 2 && found.empty(); side++)
        for (int x : frontier) {
          for (int p : d.nl.cells[x].pins) {
            if (p < 0 || d.nl.pins[p].output != (side == 0))
              continue;
            int net = d.nl.pins[p].net;
            std::vector<int> near;
            if (side == 0) {
              for (int q : d.nl.sinks[net])
                near.push_back(d.nl.pins[q].cell);
            } else {
              std::string u = unitFromName(d, d.nl.netNames[net], d.nl.cells[c].copy);
              if (!u.empty() && found.empty())
                found = u;
              if (d.nl.driver[net] >= 0)
                near.push_back(d.nl.pins[d.nl.driver[net]].cell);
            }
            for (int y : near) {
              if (seen[y] == stamp || d.nl.cells[y].copy != d.nl.cells[c].copy)
                continue;
              seen[y] = stamp;
              if (found.empty() && !own[y].empty())
                found = own[y];
              if (next.size() < 256)
                next.push_back(y);
            }
          }
          if (!found.empty())
            break;
        }
      frontier.swap(next);
    }
    unitNames[c] = found.empty() ? "glue" : found;
    (found.empty() ? glue : attributed)++;
  }
  log.push_back("units: " + std::to_string(attributed) + " flat-named cells attributed by neighbourhood, " +
                std::to_string(glue) + " left as glue");
  note(log.back());
}

static std::string pinName(const Design &d, int pin) {
  const Pin &p = d.nl.pins[pin];
  return d.nl.cells[p.cell].name + "/" + d.lib->cells[d.nl.cells[p.cell].lib].pins[p.libPin].name;
}

// An unknown with no structural source in a transition set was captured by the launch pulse.
static std::string causeOf(int bits, bool transition) {
  std::string s;
  const char *names[] = {"macro", "nonscan", "undriven", "scan_in"};
  for (int k = 0; k < 4; k++)
    if (bits & (1 << k))
      s += std::string(s.empty() ? "" : "+") + names[k];
  return s.empty() ? (transition ? "launch" : "logic") : s;
}

// CHAIN TEST

void Flow::chainCredit() {
  const int L = d.maxChain;
  auto credit = [&](int pin, int value, bool transitionToo) {
    if (pin < 0 || !faults.used[pin])
      return;
    stuck.credit[pin * 2 + value] = 1;
    if (transitionToo)
      trans.credit[pin * 2 + value] = 1;
  };

  rules.push_back("Shift path: stuck-at faults on every pin of the traced path from scan_in to scan_out (QN, SI, "
                  "buffers, inverters, lockup D and Q) are credited when the simulated flush unload of the chain "
                  "holds both L and H, and transition faults when it holds both an LH and an HL step.");

  // clock trees
  auto walkClock = [&](int pin, int value, bool both) {
    int net = d.nl.pins[pin].net;
    credit(pin, value, true);
    if (both)
      credit(pin, value ^ 1, true);
    for (int guard = 0; guard < 10000; guard++) {
      int drv = d.nl.driver[net];
      if (drv < 0)
        return;
      credit(drv, value, true);
      if (both)
        credit(drv, value ^ 1, true);
      int gi = d.netGate[net];
      if (gi < 0)
        return;
      const Gate &g = d.gates[gi];
      if (g.type == GateType::Inv)
        value ^= 1;
      credit(g.inPin[0], value, true);
      if (both)
        credit(g.inPin[0], value ^ 1, true);
      net = g.in[0];
    }
  };
  for (int f : d.scanFlops) {
    const Cell &c = d.nl.cells[d.flops[f].cell];
    walkClock(c.pins[lib.cells[c.lib].pin("CLK")], 0, true);
  }
  for (int ci = 0; ci < (int)d.nl.cells.size(); ci++) {
    const LibCell &lc = lib.cells[d.nl.cells[ci].lib];
    if (lc.kind == Kind::LatchLow)
      walkClock(d.nl.cells[ci].pins[lc.pin("CLK")], 1, false);
    else if (lc.kind == Kind::LatchHigh)
      walkClock(d.nl.cells[ci].pins[lc.pin("CLK")], 0, false);
  }
  rules.push_back("Scan clocks: stuck-at and transition faults on the CLK pin of every scan cell and on every "
                  "pin of its clock path back to the port (buffers, inverters, clock gate CLK and GCLK) are "
                  "credited, because a stuck clock stops the chain.");
  rules.push_back("Lockup latches: the CLK stuck-at value that keeps a latch closed (1 for DLL, 0 for DHL) is "
                  "credited on the latch and along its clock path. The open value is not credited, because a "
                  "transparent lockup still shifts correctly without delays.");

  // FLUSH SIMULATION
  Simulator sim(d);
  size_t nf = d.flops.size();
  std::vector<u64> s1(nf, 0), s0(nf, 0), p1(d.nl.ports.size(), 0), p0(d.nl.ports.size(), 0);
  for (size_t f = 0; f < nf; f++)
    if (!d.flops[f].scan) {
      if (d.flops[f].loadState == 1)
        s1[f] = ~0ull;
      else if (d.flops[f].loadState == 0)
        s0[f] = ~0ull;
    }
  for (int i : d.pis) {
    if (d.piLoad[i] == 1)
      p1[i] = ~0ull;
    else if (d.piLoad[i] == 0)
      p0[i] = ~0ull;
  }
  flushIn.assign(d.chains.size(), std::string(L, '0'));
  flushOut.assign(d.chains.size(), std::string(2 * L, 'X')); // unloads of the second and third call
  for (size_t c = 0; c < d.chains.size(); c++) {
    int len = (int)d.chains[c].flops.size(), pad = L - len;
    for (int j = 0; j < len; j++)
      flushIn[c][pad + j] = "0011"[j % 4];
  }
  std::vector<int> inPort(d.chains.size()), firstDetect(nf, -1);
  std::vector<uint8_t> spoiled(nf, 0);

  // A cell whose D does not depend on itself or on a later cell of its own chain sees the same D in the
  // faulty machine, so an unknown D in one cycle does not spoil a difference found in a later one.
  std::vector<uint8_t> clean(nf, 1);
  {
    std::vector<uint32_t> mark(d.nl.netNames.size(), 0);
    uint32_t stamp = 0;
    std::vector<int> stack;
    for (int f : d.scanFlops) {
      const Flop &fl = d.flops[f];
      stamp++;
      stack.assign(1, fl.d);
      while (!stack.empty() && clean[f]) {
        int n = stack.back();
        stack.pop_back();
        if (mark[n] == stamp)
          continue;
        mark[n] = stamp;
        int gi = d.netGate[n];
        if (gi >= 0) {
          for (int in : d.gates[gi].in)
            stack.push_back(in);
          continue;
        }
        int drv = d.nl.driver[n];
        int g = drv >= 0 ? d.flopOfCell[d.nl.pins[drv].cell] : -1;
        if (g >= 0 && d.flops[g].chain == fl.chain && d.flops[g].position >= fl.position)
          clean[f] = 0;
        if (g >= 0 && !d.flops[g].scan)
          clean[f] = 0;
      }
    }
  }
  for (size_t c = 0; c < d.chains.size(); c++)
    inPort[c] = d.nl.portOfNet[d.chains[c].inNet];

  // next state in a shift cycle, with the clock gates of the cell
  auto shiftNext = [&](const Frame &frame, int f, u64 state1, u64 state0, u64 seForced, const std::vector<u64> &icgForced,
                       u64 &next1, u64 &next0) {
    const Flop &fl = d.flops[f];
    u64 m1 = (frame.one[fl.si] & ~seForced) | (frame.one[fl.d] & seForced);
    u64 m0 = (frame.zero[fl.si] & ~seForced) | (frame.zero[fl.d] & seForced);
    if (fl.icgs.empty()) {
      next1 = m1;
      next0 = m0;
      return;
    }
    u64 en1 = ~0ull, en0 = 0;
    for (int i : fl.icgs) {
      const Icg &icg = d.icgs[i];
      u64 forced = icgForced.empty() ? 0 : icgForced[i];
      u64 se1 = frame.one[icg.se] & ~forced, se0 = frame.zero[icg.se] | forced;
      en1 &= frame.one[icg.ena] | se1;
      en0 |= frame.zero[icg.ena] & se0;
    }
    next1 = (en1 & m1) | (en0 & state1) | (m1 & state1);
    next0 = (en1 & m0) | (en0 & state0) | (m0 & state0);
  };
  const std::vector<u64> noForce;
  std::vector<uint8_t> diverged(nf, 0), dKnown(nf, 0), dDiffers(nf, 0);
  Frame fr;
  std::vector<u64> loaded1, loaded0;
  for (int k = 0; k < 3 * L; k++) {
    if (k == L) {
      loaded1 = s1;
      loaded0 = s0;
    }
    for (size_t c = 0; c < d.chains.size(); c++) {
      bool v = flushIn[c][k % L] == '1';
      p1[inPort[c]] = v ? ~0ull : 0;
      p0[inPort[c]] = v ? 0 : ~0ull;
    }
    sim.evalFrame(fr, s1, s0, p1, p0);
    if (k >= L)
      for (size_t c = 0; c < d.chains.size(); c++) {
        int j = (k - L) % L, len = (int)d.chains[c].flops.size();
        if (j >= len)
          continue;
        int n = d.chains[c].outNet;
        flushOut[c][k - L] = (fr.one[n] & 1) ? 'H' : (fr.zero[n] & 1) ? 'L' : 'X';
      }
    for (int f : d.scanFlops) {
      const Flop &fl = d.flops[f];
      int len = (int)d.chains[fl.chain].flops.size();
      int strobe = k + len - fl.position;
      bool seen = strobe >= L && strobe < 3 * L && (strobe - L) % L < len;
      bool dk = (fr.one[fl.d] | fr.zero[fl.d]) & 1, sk = (fr.one[fl.si] | fr.zero[fl.si]) & 1;
      bool differ = dk && sk && ((fr.one[fl.d] ^ fr.one[fl.si]) & 1);
      bool same = dk && sk && !differ;
      dKnown[f] |= dk;
      dDiffers[f] |= differ;
      bool open = true;
      for (int i : fl.icgs)
        open &= ((fr.one[d.icgs[i].ena] | fr.one[d.icgs[i].se]) & 1) != 0;
      if (firstDetect[f] < 0 && !spoiled[f]) {
        if (differ && seen && open && (clean[f] || !diverged[f]))
          firstDetect[f] = k;
        else if (!clean[f] && !same)
          spoiled[f] = 1;
      }
      if (!same)
        diverged[f] = 1;
    }
    std::vector<u64> n1(s1), n0(s0);
    for (int f : d.scanFlops)
      shiftNext(fr, f, s1[f], s0[f], 0, noForce, n1[f], n0[f]);
    s1.swap(n1);
    s0.swap(n0);
  }

  // the simulated unload must match the load through the traced inversions
  for (size_t c = 0; c < d.chains.size(); c++) {
    const Chain &ch = d.chains[c];
    int len = (int)ch.flops.size(), pad = L - len;
    for (int j = 0; j < 2 * L; j++) {
      if (j % L >= len)
        continue;
      int bit = (flushIn[c][pad + j % L] - '0') ^ ch.outParity;
      char want = bit ? 'H' : 'L';
      if (flushOut[c][j] != want)
        fail("flush check: chain " + std::to_string(c) + " strobe " + std::to_string(j) + " simulates " +
             std::string(1, flushOut[c][j]) + ", parity gives " + std::string(1, want));
    }
  }

  // shift path, credited after the flush shows both values and both transitions at scan_out
  std::vector<int> pathChains;
  for (size_t c = 0; c < d.chains.size(); c++) {
    const std::string &o = flushOut[c];
    if (o.find('L') == std::string::npos || o.find('H') == std::string::npos)
      continue;
    bool both = o.find("LH") != std::string::npos && o.find("HL") != std::string::npos;
    pathChains.push_back((int)c);
    for (int p : d.chains[c].pathPins) {
      credit(p, 0, both);
      credit(p, 1, both);
    }
  }

  // FLUSH FAULT SIMULATION
  // One fault per lane, 64 at a time: SE stuck-at-0 on a scan cell left by the rule, SE stuck-at-0 on a
  // clock gate, and a stuck value on a buffer or inverter of the scan enable tree, which forces SE to 0
  // on every cell and clock gate below it that it reaches at 0.
  struct SeFault {
    std::vector<int> flops, icgs;
    std::vector<std::pair<int, int>> pins; // pin and stuck value credited
  };
  std::vector<SeFault> seFaults;
  for (int f : d.scanFlops)
    if (firstDetect[f] < 0) {
      const Cell &c = d.nl.cells[d.flops[f].cell];
      seFaults.push_back({{f}, {}, {{c.pins[lib.cells[c.lib].pin("SE")], 0}}});
    }
  for (size_t i = 0; i < d.icgs.size(); i++) {
    const Cell &c = d.nl.cells[d.icgs[i].cell];
    seFaults.push_back({{}, {(int)i}, {{c.pins[lib.cells[c.lib].pin("SE")], 0}}});
  }
  // leaves reached from every net of the tree through buffers and inverters, with the inversion parity
  std::map<int, std::vector<std::tuple<int, int, int>>> leaves; // net -> flop or -1, clock gate or -1, parity
  auto climb = [&](int net, int flop, int icg) {
    int parity = 0;
    for (int guard = 0; guard < 10000; guard++) {
      int gi = d.netGate[net];
      if (gi < 0 || (d.gates[gi].type != GateType::Buf && d.gates[gi].type != GateType::Inv))
        return;
      leaves[net].push_back({flop, icg, parity});
      parity ^= d.gates[gi].type == GateType::Inv;
      net = d.gates[gi].in[0];
    }
  };
  for (int f : d.scanFlops)
    climb(d.flops[f].se, f, -1);
  for (size_t i = 0; i < d.icgs.size(); i++)
    climb(d.icgs[i].se, -1, (int)i);
  int treeFaults = 0;
  for (auto &entry : leaves) {
    const Gate &g = d.gates[d.netGate[entry.first]];
    // a net that also feeds other logic would change more than SE, which the lanes do not model
    bool pure = true;
    for (int sp : d.nl.sinks[entry.first]) {
      const Cell &sc = d.nl.cells[d.nl.pins[sp].cell];
      const LibCell &sl = lib.cells[sc.lib];
      const std::string &name = sl.pins[d.nl.pins[sp].libPin].name;
      bool treeGate = false;
      for (int p : sc.pins)
        if (p >= 0 && d.nl.pins[p].output && d.seNet[d.nl.pins[p].net] && d.netGate[d.nl.pins[p].net] >= 0) {
          GateType t = d.gates[d.netGate[d.nl.pins[p].net]].type;
          treeGate = t == GateType::Buf || t == GateType::Inv;
        }
      pure &= treeGate || ((sl.kind == Kind::ScanFlop || sl.kind == Kind::Icg) && name == "SE");
    }
    for (const Obs &o : d.obs[entry.first])
      pure &= o.kind == ObsKind::FlopSe || o.kind == ObsKind::IcgSe;
    if (!pure)
      continue;
    int inverting = g.type == GateType::Inv;
    for (int v = 0; v < 2; v++) {
      SeFault sf;
      for (auto &leaf : entry.second)
        if ((v ^ std::get<2>(leaf)) == 0) {
          if (std::get<0>(leaf) >= 0)
            sf.flops.push_back(std::get<0>(leaf));
          else
            sf.icgs.push_back(std::get<1>(leaf));
        }
      if (sf.flops.empty() && sf.icgs.empty())
        continue;
      sf.pins.push_back({g.outPin, v});
      sf.pins.push_back({g.inPin[0], v ^ inverting});
      seFaults.push_back(sf);
      treeFaults++;
    }
  }
  int byRule = 0;
  for (int f : d.scanFlops)
    byRule += firstDetect[f] >= 0;
  // init gives the state of the faulty cell at the start per lane, -1 for unknown
  auto runLanes = [&](const std::vector<SeFault> &list, const std::vector<int8_t> &init, std::vector<uint8_t> &laneHit) {
    laneHit.assign(list.size(), 0);
    auto simulateGroups = [&](int t, int from, int to) {
      Simulator local(d);
      Frame lf;
      for (int gi = from; gi < to; gi++) {
        int first = gi * 64, count = std::min<int>(64, (int)list.size() - first);
        // start from the good state after the first load, unknown from the first faulty cell to scan_out
        std::vector<u64> a1(loaded1), a0(loaded0), q1(d.nl.ports.size(), 0), q0(d.nl.ports.size(), 0);
        std::vector<u64> seForced(nf, 0), icgForced(d.icgs.size(), 0);
        for (int lane = 0; lane < count; lane++) {
          const SeFault &sf = list[first + lane];
          u64 bit = 1ull << lane;
          std::vector<int> cells = sf.flops;
          for (int f : sf.flops)
            seForced[f] |= bit;
          for (int i : sf.icgs) {
            icgForced[i] |= bit;
            for (int f : d.icgs[i].flops)
              if (d.flops[f].scan)
                cells.push_back(f);
          }
          for (int f : cells) {
            const Chain &ch = d.chains[d.flops[f].chain];
            for (size_t q = d.flops[f].position; q < ch.flops.size(); q++) {
              a1[ch.flops[q]] &= ~bit;
              a0[ch.flops[q]] &= ~bit;
            }
          }
          if (init[first + lane] >= 0)
            (init[first + lane] ? a1 : a0)[sf.flops[0]] |= bit;
        }
        for (int i : d.pis) {
          q1[i] = d.piLoad[i] == 1 ? ~0ull : 0;
          q0[i] = d.piLoad[i] == 0 ? ~0ull : 0;
        }
        u64 hit = 0;
        for (int k = L; k < 3 * L; k++) {
          for (size_t c = 0; c < d.chains.size(); c++) {
            bool v = flushIn[c][k % L] == '1';
            q1[inPort[c]] = v ? ~0ull : 0;
            q0[inPort[c]] = v ? 0 : ~0ull;
          }
          local.evalFrame(lf, a1, a0, q1, q0);
          for (size_t c = 0; c < d.chains.size(); c++) {
            char want = flushOut[c][k - L];
            int n = d.chains[c].outNet;
            if (want == 'H')
              hit |= lf.zero[n];
            else if (want == 'L')
              hit |= lf.one[n];
          }
          std::vector<u64> n1(a1), n0(a0);
          for (int f : d.scanFlops)
            shiftNext(lf, f, a1[f], a0[f], seForced[f], icgForced, n1[f], n0[f]);
          a1.swap(n1);
          a0.swap(n0);
        }
        for (int lane = 0; lane < count; lane++)
          if ((hit >> lane) & 1)
            laneHit[first + lane] = 1;
      }
    };
    parallel(opt.threads, ((int)list.size() + 63) / 64, simulateGroups);
  };
  std::vector<uint8_t> laneHit;
  runLanes(seFaults, std::vector<int8_t>(seFaults.size(), -1), laneHit);

  // A cell whose D depends on its own state stays unknown once it starts unknown. The cells left are
  // simulated again, once from each state of the faulty cell, and credited when both runs detect.
  std::vector<SeFault> split;
  std::vector<int8_t> splitInit;
  std::vector<size_t> splitOf;
  for (size_t k = 0; k < seFaults.size(); k++)
    if (!laneHit[k] && seFaults[k].pins.size() == 1 && seFaults[k].icgs.empty())
      for (int8_t v = 0; v < 2; v++) {
        split.push_back(seFaults[k]);
        splitInit.push_back(v);
        splitOf.push_back(k);
      }
  std::vector<uint8_t> splitHit;
  runLanes(split, splitInit, splitHit);
  int bySplit = 0;
  for (size_t j = 0; j + 1 < split.size(); j += 2)
    if (splitHit[j] && splitHit[j + 1]) {
      laneHit[splitOf[j]] = 1;
      bySplit++;
    }

  // scan enable credit
  for (int f : d.scanFlops)
    if (firstDetect[f] >= 0) {
      const Cell &c = d.nl.cells[d.flops[f].cell];
      credit(c.pins[lib.cells[c.lib].pin("SE")], 0, false);
    }
  int seCredited = byRule, icgCredited = 0, treeCredited = 0, neverKnown = 0, neverDiffers = 0, masked = 0;
  for (size_t k = 0; k < seFaults.size(); k++) {
    if (!laneHit[k]) {
      if (seFaults[k].pins.size() == 1 && seFaults[k].icgs.empty()) {
        int f = seFaults[k].flops[0];
        (!dKnown[f] ? neverKnown : !dDiffers[f] ? neverDiffers : masked)++;
      }
      continue;
    }
    for (auto &pv : seFaults[k].pins)
      credit(pv.first, pv.second, false);
    if (seFaults[k].pins.size() == 2)
      treeCredited++;
    else if (!seFaults[k].icgs.empty())
      icgCredited++;
    else
      seCredited++;
  }
  rules.push_back("Scan enable, rule: SE stuck-at-0 on a scan cell is credited at the first shift cycle in which "
                  "its D and SI are known and differ, its clock gates are known open, and the captured bit reaches "
                  "a scan_out strobe of the second or third call. The cell then holds D instead of SI and the "
                  "difference travels down the shift path unchanged. If the cone of D holds the cell itself, a "
                  "later cell of its chain or a non-scan cell, every earlier cycle of the flush must have D and SI "
                  "known and equal, so that the faulty machine has not left the good one before that cycle.");
  rules.push_back("Scan enable, simulation: every other SE stuck-at-0 fault on a scan cell or clock gate, and both "
                  "stuck values on every buffer and inverter of the scan enable tree, are fault simulated over the "
                  "second and third call of the flush in three-valued logic with the clock gates modelled. The "
                  "simulation starts from the good state after the first load with every cell at or after a "
                  "faulty cell in its chain unknown, and a fault is credited when a known scan_out strobe "
                  "differs from the expected unload. A scan cell fault missed this way is simulated twice more, "
                  "with the faulty cell starting at 0 and at 1, and credited when both runs detect it. No "
                  "transition credit is given for scan enable.");
  std::ostringstream line;
  line << "flush: " << 3 * L << " shift cycles, unload matches the traced parity on every chain, shift path credited on "
       << pathChains.size() << " of " << d.chains.size() << " chains, SE stuck-at-0 credited on " << seCredited
       << " of " << d.scanFlops.size() << " scan cells (" << byRule << " by the rule, " << bySplit
       << " by simulation from both states of the cell, the rest by fault simulation)"
       << " and on " << icgCredited << " of " << d.icgs.size() << " clock gates, " << treeCredited << " of "
       << treeFaults << " scan enable tree faults credited; cells left: " << neverKnown << " with D never known, "
       << neverDiffers << " with D never different from SI, " << masked << " lost to unknown values";
  log.push_back(line.str());
  note(line.str());
}

// CREDIT FILES

// Credit files are read and checked before test generation, so that a file written for another netlist
// stops the run at once, and merged at the end.
void Flow::readCredits() {
  std::unordered_map<std::string, int> pinByName;
  for (size_t p = 0; p < d.nl.pins.size(); p++)
    if (faults.used[p])
      pinByName[pinName(d, (int)p)] = (int)p;
  for (const std::string &path : opt.credits) {
    std::ifstream in(path);
    if (!in)
      fail("cannot open credit file " + path);
    std::string line;
    int number = 0, rows = 0;
    std::vector<std::string> unknown;
    while (std::getline(in, line)) {
      number++;
      if (line.empty() || line[0] == '#')
        continue;
      std::vector<std::string> cols;
      std::stringstream ss(line);
      std::string c;
      while (std::getline(ss, c, '\t'))
        cols.push_back(c);
      if (cols.size() != 5)
        fail(path + ":" + std::to_string(number) + ": expected pin, model, class, set, pattern");
      if (cols[0] == "pin")
        continue;
      rows++;
      const std::string &m = cols[1];
      if (m != "sa0" && m != "sa1" && m != "str" && m != "stf")
        fail(path + ":" + std::to_string(number) + ": unknown model " + m);
      uint8_t cls = cols[2] == "DT" ? DT : cols[2] == "DM" ? DM : 255;
      if (cls == 255)
        fail(path + ":" + std::to_string(number) + ": class must be DT or DM");
      if (cols[3] != (cls == DT ? "tap" : "memtest"))
        fail(path + ":" + std::to_string(number) + ": class " + cols[2] + " with set " + cols[3]);
      int pattern = -1;
      if (cols[4] != "-") {
        size_t used = 0;
        try {
          pattern = std::stoi(cols[4], &used);
        } catch (...) {
          used = 0;
        }
        if (used != cols[4].size() || pattern < 0)
          fail(path + ":" + std::to_string(number) + ": bad pattern index " + cols[4]);
      }
      auto it = pinByName.find(cols[0]);
      if (it == pinByName.end()) {
        unknown.push_back(cols[0]);
        continue;
      }
      bool transition = m == "str" || m == "stf";
      int value = m == "sa1" || m == "stf";
      creditRows.push_back({it->second * 2 + value, transition, cls, pattern});
    }
    if (!unknown.empty()) {
      std::string examples;
      for (size_t k = 0; k < unknown.size() && k < 5; k++)
        examples += (k ? ", " : "") + unknown[k];
      fail("credit file " + path + ": " + std::to_string(unknown.size()) + " of " + std::to_string(rows) +
           " rows name pins that are not in the netlist (" + examples + ")");
    }
    if (!rows)
      fail("credit file " + path + " has no rows");
    log.push_back("credit " + path + ": " + std::to_string(rows) + " rows, every pin found in the netlist");
    note(log.back());
  }
}

void Flow::applyCredits() {
  long merged = 0, kept = 0;
  for (const CreditRow &row : creditRows) {
    Model &model = row.transition ? trans : stuck;
    if (isDetected(model.cls[row.fault])) {
      kept++;
      continue;
    }
    model.cls[row.fault] = row.cls;
    model.set[row.fault] = row.cls == DT ? 5 : 6;
    model.pattern[row.fault] = row.pattern;
    merged++;
  }
  if (!creditRows.empty()) {
    log.push_back("credit files: " + std::to_string(merged) + " faults merged, " + std::to_string(kept) +
                  " already detected");
    note(log.back());
  }
}

// STIL

namespace {

struct StilPorts {
  std::vector<int> inputs, outputs, pi, po, scanIn, scanOut, clocks;
  std::vector<int> change[2], held[2]; // _pi split for each domain with changing ports
};

const char *domainSuffix[2] = {"clk", "ring"};

StilPorts stilPorts(const Design &d) {
  StilPorts s;
  for (int i = 0; i < (int)d.nl.ports.size(); i++) {
    const Port &p = d.nl.ports[i];
    bool clock = i == d.clockPort[0] || i == d.clockPort[1] || i == d.clockPort[2];
    if (p.input) {
      s.inputs.push_back(i);
      if (clock)
        s.clocks.push_back(i);
      else if (p.name.rfind("scan_in[", 0) == 0)
        s.scanIn.push_back(i);
      else
        s.pi.push_back(i);
    } else {
      s.outputs.push_back(i);
      if (p.name.rfind("scan_out[", 0) == 0)
        s.scanOut.push_back(i);
      else
        s.po.push_back(i);
    }
  }
  for (int dom = 0; dom < 2; dom++)
    if (d.anyChange(dom))
      for (int i : s.pi)
        (d.changes(i, dom) ? s.change[dom] : s.held[dom]).push_back(i);
  return s;
}

void groupLine(std::ostream &o, const Design &d, const std::string &name, const std::vector<int> &ports) {
  o << ";\n  \"" << name << "\" = '";
  for (size_t k = 0; k < ports.size(); k++)
    o << (k ? " + " : "") << "\"" << d.nl.ports[ports[k]].name << "\"";
  o << "'";
}

void header(std::ostream &o, const Design &d, const StilPorts &sp, const std::string &title,
            const std::string &burst) {
  o << "STIL 1.0;\n\nHeader { Title \"" << d.nl.top << " " << title << "\"; }\n\nSignals {\n";
  for (size_t i = 0; i < d.nl.ports.size(); i++)
    o << "  \"" << d.nl.ports[i].name << "\" " << (d.nl.ports[i].input ? "In" : "Out") << ";\n";
  o << "}\n\nSignalGroups {\n  \"_pi\" = '";
  for (size_t k = 0; k < sp.pi.size(); k++)
    o << (k ? " + " : "") << "\"" << d.nl.ports[sp.pi[k]].name << "\"";
  o << "';\n  \"_po\" = '";
  for (size_t k = 0; k < sp.po.size(); k++)
    o << (k ? " + " : "") << "\"" << d.nl.ports[sp.po[k]].name << "\"";
  o << "'";
  for (int dom = 0; dom < 2; dom++)
    if (!sp.change[dom].empty()) {
      groupLine(o, d, std::string("_change_") + domainSuffix[dom], sp.change[dom]);
      groupLine(o, d, std::string("_held_") + domainSuffix[dom], sp.held[dom]);
    }
  o << ";\n}\n\nScanStructures {\n";
  for (size_t c = 0; c < d.chains.size(); c++) {
    const Chain &ch = d.chains[c];
    o << "  ScanChain \"c" << c << "\" { ScanLength " << ch.flops.size() << "; ScanIn \"" << ch.scanIn
      << "\"; ScanOut \"" << ch.scanOut << "\";\n    ScanCells";
    for (size_t k = 0; k < ch.flops.size(); k++)
      o << (ch.invert[k] ? " ! " : " ") << "\"" << d.nl.cells[d.flops[ch.flops[k]].cell].name << "\"";
    o << (ch.invertOut ? " !" : "") << "; }\n";
  }
  o << "}\n\nTiming {\n";
  struct Table {
    const char *name, *period, *clock, *pulse, *strobe;
    int domain;         // domain whose changing ports move in this table, or -1
    const char *change; // time of that move
  };
  // The capture budgets count from the mean clock arrival at the port registers, which the finals put
  // 283 to 457 ps after the clk pin (FF to SS) and 131 to 212 ps after the ring_clk pin. The changing
  // ports therefore move 560 ps after the clk launch edge at the pin, late enough for the slowest corner
  // and early enough for pix* (470 ps) and evt_ready (380 ps) at the fastest, and 1 ns after that of
  // ring_clk (2 ns budget).
  std::vector<Table> tables = {{"shift", "5ns", "*", "'0ns' D; '2.5ns' U; '5ns' D;", "2ns", -1, ""},
                               {"settle", "5ns", "", "", "4.5ns", -1, ""},
                               {"launch_clk", "941ps", "clk", "'0ps' D; '235ps' U; '706ps' D;", "", -1, ""},
                               {"launch_ring", "4ns", "ring_clk", "'0ns' D; '1ns' U; '3ns' D;", "", -1, ""},
                               {"launch_clk_change", "941ps", "clk", "'0ps' D; '235ps' U; '706ps' D;", "", 0, "795ps"},
                               {"launch_ring_change", "4ns", "ring_clk", "'0ns' D; '1ns' U; '3ns' D;", "", 1, "2ns"}};
  for (const Table &t : tables) {
    if (t.domain >= 0 && sp.change[t.domain].empty())
      continue;
    o << "  WaveformTable \"" << t.name << "\" {\n    Period '" << t.period << "';\n    Waveforms {\n";
    if (t.domain >= 0)
      o << "      \"_held_" << domainSuffix[t.domain] << "\" { 01 { '0ns' D/U; } }\n      \"_change_"
        << domainSuffix[t.domain] << "\" { 01 { '" << t.change << "' D/U; } }\n";
    else
      o << "      \"_pi\" { 01 { '0ns' D/U; } }\n";
    for (int i : sp.scanIn)
      o << "      \"" << d.nl.ports[i].name << "\" { 01 { '0ns' D/U; } }\n";
    for (int i : sp.clocks) {
      const std::string &n = d.nl.ports[i].name;
      bool pulsed = (std::string(t.clock) == "*" && n != "tck") || n == t.clock;
      o << "      \"" << n << "\" { 0 { '0ns' D; }";
      if (pulsed)
        o << " P { " << t.pulse << " }";
      o << " }\n";
    }
    std::string out = *t.strobe ? std::string("LHX { '0ns' X; '") + t.strobe + "' L/H/X; }"
                                : std::string("LHX { '0ns' X/X/X; }");
    o << "      \"_po\" { " << out << " }\n";
    for (int i : sp.scanOut)
      o << "      \"" << d.nl.ports[i].name << "\" { " << out << " }\n";
    o << "    }\n  }\n";
  }
  o << "}\n\nPatternBurst \"burst\" { PatList { \"" << burst << "\"; } }\n\nPatternExec { PatternBurst \"burst\"; }\n\n";
}

std::string piString(const Design &d, const StilPorts &sp, const std::vector<int> &value) {
  std::string s;
  for (int i : sp.pi)
    s += value[i] ? '1' : '0';
  return s;
}

void procedures(std::ostream &o, const Design &d, const StilPorts &sp) {
  std::vector<int> defaults(d.nl.ports.size(), 0);
  for (int i : d.pis)
    defaults[i] = d.piLoad[i] == 1;
  for (int i : d.pis)
    if (d.nl.ports[i].name == "scan_en")
      defaults[i] = 1;
  std::string xs = "\\r" + std::to_string(sp.po.size()) + " X";
  o << "Procedures {\n  \"load_unload\" {\n    W \"shift\";\n    V { \"_pi\"=" << piString(d, sp, defaults) << ";";
  for (int i : sp.clocks)
    o << " \"" << d.nl.ports[i].name << "\"=0;";
  if (!sp.po.empty())
    o << " \"_po\"=" << xs << ";";
  for (int i : sp.scanOut)
    o << " \"" << d.nl.ports[i].name << "\"=X;";
  o << " }\n    Shift { V {";
  for (int i : sp.scanIn)
    o << " \"" << d.nl.ports[i].name << "\"=#;";
  for (int i : sp.scanOut)
    o << " \"" << d.nl.ports[i].name << "\"=#;";
  for (int i : sp.clocks)
    if (d.nl.ports[i].name != "tck")
      o << " \"" << d.nl.ports[i].name << "\"=P;";
  o << " } }\n  }\n";
  for (int dom = 0; dom < 2; dom++) {
    std::string clock = dom ? "ring_clk" : "clk";
    bool present = false;
    for (int i : sp.clocks)
      present |= d.nl.ports[i].name == clock;
    if (!present)
      continue;
    std::string tail = sp.po.empty() ? "" : " \"_po\"=" + xs + ";";
    o << "  \"capture_" << clock << "\" {\n    W \"settle\";\n    V { \"_pi\"=#;" << (sp.po.empty() ? "" : " \"_po\"=#;")
      << " }\n    W \"launch_" << (dom ? "ring" : "clk") << "\";\n    V { \"" << clock << "\"=P;" << tail
      << " }\n    W \"settle\";\n    V { \"scan_en\"=1; }\n  }\n";
    std::string launch = std::string("launch_") + domainSuffix[dom];
    o << "  \"launch_capture_" << clock << "\" {\n    W \"settle\";\n    V { \"_pi\"=#;" << tail << " }\n";
    if (sp.change[dom].empty())
      o << "    W \"" << launch << "\";\n    V { \"" << clock << "\"=P; }\n";
    else
      o << "    W \"" << launch << "_change\";\n    V { \"" << clock << "\"=P; \"_change_" << domainSuffix[dom]
        << "\"=#; }\n    W \"" << launch << "\";\n";
    o << "    V { \"" << clock << "\"=P; }\n    W \"settle\";\n    V { \"scan_en\"=1; }\n  }\n";
  }
  o << "}\n\n";
}

} // namespace

void Flow::writeStil(const PatternSet &set) {
  StilPorts sp = stilPorts(d);
  std::string path = joinPath(opt.out, set.name + ".stil");
  std::ofstream o(path);
  if (!o)
    fail("cannot write " + path);
  header(o, d, sp, set.name, set.name);
  procedures(o, d, sp);
  std::ofstream masks(joinPath(opt.out, "masks.tsv"), masksStarted ? std::ios::app : std::ios::trunc);
  if (!masksStarted)
    masks << "set\tpattern\tstrobe\tcause\n";
  masksStarted = true;
  const int L = d.maxChain;
  std::string clock = set.domain ? "ring_clk" : "clk";
  std::string proc = (set.transition ? "launch_capture_" : "capture_") + clock;
  o << "Pattern \"" << set.name << "\" {\n";
  Simulator sim(d);
  std::vector<std::string> previous;
  for (size_t first = 0; first < set.patterns.size(); first += 64) {
    size_t count = std::min<size_t>(64, set.patterns.size() - first);
    Block b = pack(set, first, count);
    sim.run(b, set.domain, set.transition);
    for (size_t k = 0; k < count; k++) {
      size_t index = first + k;
      const Pattern &p = set.patterns[index];
      o << "  \"pattern " << index << "\": Call \"load_unload\" {";
      for (size_t c = 0; c < d.chains.size() && !previous.empty(); c++)
        o << " \"" << d.chains[c].scanOut << "\"=" << previous[c] << ";";
      for (size_t c = 0; c < d.chains.size(); c++) {
        const Chain &ch = d.chains[c];
        int len = (int)ch.flops.size(), pad = L - len;
        std::string s(L, '0');
        for (int q = 0; q < len; q++) {
          int f = ch.flops[q];
          s[pad + (len - 1 - q)] = (char)('0' + (p.state[f] ^ d.flops[f].parity));
        }
        o << " \"" << ch.scanIn << "\"=" << s << ";";
      }
      o << " }\n";
      std::vector<int> pis(d.nl.ports.size(), 0);
      for (int i : d.pis)
        pis[i] = p.pi[i];
      o << "    Call \"" << proc << "\" { \"_pi\"=" << piString(d, sp, pis) << ";";
      if (set.transition && !sp.change[set.domain].empty()) {
        o << " \"_change_" << domainSuffix[set.domain] << "\"=";
        for (int i : sp.change[set.domain])
          o << (p.pi2[i] ? '1' : '0');
        o << ";";
      }
      if (!set.transition && !sp.po.empty()) {
        o << " \"_po\"=";
        for (size_t q = 0; q < sp.po.size(); q++) {
          int n = d.nl.ports[sp.po[q]].net;
          bool one = (b.f1.one[n] >> k) & 1, zero = (b.f1.zero[n] >> k) & 1;
          o << (one ? 'H' : zero ? 'L' : 'X');
          if (!one && !zero)
            masks << set.name << "\t" << index << "\t" << d.nl.ports[sp.po[q]].name << "\t"
                  << causeOf(d.xSource[n], set.transition) << "\n";
        }
        o << ";";
      }
      o << " }\n";
      previous.assign(d.chains.size(), "");
      for (size_t c = 0; c < d.chains.size(); c++) {
        const Chain &ch = d.chains[c];
        int len = (int)ch.flops.size();
        std::string s(L, 'X');
        for (int q = 0; q < len; q++) {
          int f = ch.flops[q];
          bool one = (b.nextOne[f] >> k) & 1, zero = (b.nextZero[f] >> k) & 1;
          char ch0 = 'X';
          if (one || zero)
            ch0 = ((one ? 1 : 0) ^ d.flops[f].parity ^ ch.outParity) ? 'H' : 'L';
          else {
            const Flop &fl = d.flops[f];
            int bits = d.xSource[fl.d] | d.xSource[fl.si] | d.xSource[fl.se];
            for (int i : fl.icgs)
              bits |= d.xSource[d.icgs[i].ena] | d.xSource[d.icgs[i].se];
            masks << set.name << "\t" << index << "\t" << d.nl.cells[fl.cell].name << "\t" << causeOf(bits, set.transition)
                  << "\n";
          }
          s[len - 1 - q] = ch0;
        }
        previous[c] = s;
      }
    }
  }
  if (!previous.empty()) {
    o << "  Call \"load_unload\" {";
    for (size_t c = 0; c < d.chains.size(); c++)
      o << " \"" << d.chains[c].scanOut << "\"=" << previous[c] << ";";
    o << " }\n";
  }
  o << "}\n";
  if (!o)
    fail("write error on " + path);
}

void Flow::writeFlush() {
  StilPorts sp = stilPorts(d);
  std::string path = joinPath(opt.out, "flush.stil");
  std::ofstream o(path);
  if (!o)
    fail("cannot write " + path);
  header(o, d, sp, "flush", "flush");
  procedures(o, d, sp);
  const int L = d.maxChain;
  o << "Pattern \"flush\" {\n";
  for (int call = 0; call < 3; call++) {
    o << "  \"pattern " << call << "\": Call \"load_unload\" {";
    if (call)
      for (size_t c = 0; c < d.chains.size(); c++)
        o << " \"" << d.chains[c].scanOut << "\"=" << flushOut[c].substr((call - 1) * L, L) << ";";
    for (size_t c = 0; c < d.chains.size(); c++)
      o << " \"" << d.chains[c].scanIn << "\"=" << flushIn[c] << ";";
    o << " }\n";
  }
  o << "}\n";
  if (!o)
    fail("write error on " + path);
}

// FAULT LIST

static const char *setNames[] = {"stuck_clk", "stuck_ring", "trans_clk", "trans_ring", "flush", "tap", "memtest"};

void Flow::writeFaults() {
  std::string path = joinPath(opt.out, "faults.tsv");
  std::ofstream o(path);
  if (!o)
    fail("cannot write " + path);
  o << "pin\tcell\tmodel\tclass\tlevel\tcopy\tunit\tset\tpattern\trep\n";
  const char *models[2][2] = {{"sa0", "sa1"}, {"str", "stf"}};
  for (size_t p = 0; p < d.nl.pins.size(); p++) {
    if (!faults.used[p])
      continue;
    int cell = d.nl.pins[p].cell;
    std::string name = pinName(d, (int)p), libName = lib.cells[d.nl.cells[cell].lib].name;
    std::string level = levelOf(d, cell), copy = copyOf(d, cell), unit = unitNames[cell];
    for (int m = 0; m < 2; m++) {
      const Model &model = m ? trans : stuck;
      for (int v = 0; v < 2; v++) {
        int f = (int)p * 2 + v;
        int r = model.fs->rep[f];
        o << name << "\t" << libName << "\t" << models[m][v] << "\t" << clsName[model.cls[f]] << "\t" << level
          << "\t" << copy << "\t" << unit << "\t" << (model.set[f] >= 0 ? setNames[model.set[f]] : "-") << "\t";
        if (model.pattern[f] >= 0)
          o << model.pattern[f];
        else
          o << "-";
        o << "\t" << pinName(d, r / 2) << "/" << models[m][r & 1] << "\n";
      }
    }
  }
  if (!o)
    fail("write error on " + path);
}

// COVERAGE

void Flow::writeCoverage() {
  std::string path = joinPath(opt.out, "coverage.txt");
  std::ofstream o(path);
  if (!o)
    fail("cannot write " + path);
  std::vector<std::string> groups;
  for (auto &n : d.nl.copyNames)
    groups.push_back(n);
  groups.push_back("top");
  groups.push_back("chip");
  auto groupOf = [&](int cell) { return copyOf(d, cell); };
  char line[512];
  o << "Coverage of " << d.nl.top << " (" << toolVersion << ")\n\n";
  o << "Faults are collapsed by equivalence: buffer and inverter input with output, an AND or NAND input stuck at 0\n"
       "and an OR or NOR input stuck at 1 with the matching output fault, and the driver of a net with a single\n"
       "standard-cell load (and no port) with that load. The representative is the lowest pin index of a class.\n"
       "Transition faults are collapsed through buffers, inverters and single-load nets only. Test coverage = detected / (total - RE - TI), fault coverage =\n"
       "detected / total, detected = DS + DC + DT + DM. PD counts as undetected.\n\n";
  // structural cause of a fault left undetected, for the report only
  auto causeOfFault = [&](int m, int p, int v) {
    const Causes &causes = m ? transCauses : stuckCauses;
    const Pin &pin = d.nl.pins[p];
    const LibCell &lc = lib.cells[d.nl.cells[pin.cell].lib];
    bool sePin = lc.kind == Kind::ScanFlop && lc.pins[pin.libPin].name == "SE";
    int netConst = causes.constant[pin.net];
    bool blocked = pin.output ? !causes.observable[pin.net] : causes.pinBlocked[p] != 0;
    if (!pin.output && (lc.kind == Kind::ScanFlop || lc.kind == Kind::Icg))
      blocked = !causes.observable[pin.net];
    if ((sePin || d.seNet[pin.net]) && v == 0)
      return 0;
    if (netConst == v)
      return 1;
    if (m && (netConst != 2 || !(causes.launch[pin.net] & 3)))
      return 4;
    if (m && !(causes.reach[pin.net] & 3))
      return 6;
    if (blocked)
      return 2;
    if (d.xSource[pin.net] & 1)
      return 3;
    return 5;
  };
  for (int m = 0; m < 2; m++) {
    const Model &model = m ? trans : stuck;
    o << (m ? "TRANSITION (launch on capture)\n" : "STUCK-AT\n");
    std::snprintf(line, sizeof line, "%-8s %9s %9s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s%s\n", "group",
                  "total", "collapsed", "DS", "DC", "DT", "DM", "RE", "TI", "BL", "PD", "UD", "TC%", "FC%",
                  "collTC%", m ? "  TC%noDC" : "");
    o << line;
    for (const std::string &g : groups) {
      long count[9] = {0}, total = 0, collapsed = 0, colDet = 0, colUn = 0;
      for (size_t p = 0; p < d.nl.pins.size(); p++) {
        if (!faults.used[p])
          continue;
        int cell = d.nl.pins[p].cell;
        if (g != "chip" && groupOf(cell) != g)
          continue;
        for (int v = 0; v < 2; v++) {
          int f = (int)p * 2 + v;
          count[model.cls[f]]++;
          total++;
          if (model.fs->rep[f] == f) {
            collapsed++;
            colDet += isDetected(model.cls[f]);
            colUn += model.cls[f] == RE || model.cls[f] == TI;
          }
        }
      }
      if (!total)
        continue;
      long det = count[DS] + count[DC] + count[DT] + count[DM];
      double tc = 100.0 * det / std::max(1L, total - count[RE] - count[TI]);
      double fc = 100.0 * det / total;
      double ctc = 100.0 * colDet / std::max(1L, collapsed - colUn);
      double noDc = 100.0 * (det - count[DC]) / std::max(1L, total - count[RE] - count[TI]);
      std::snprintf(line, sizeof line, "%-8s %9ld %9ld %8ld %8ld %8ld %8ld %8ld %8ld %8ld %8ld %8ld %8.2f %8.2f %8.2f",
                    g.c_str(), total, collapsed, count[DS], count[DC], count[DT], count[DM], count[RE], count[TI],
                    count[BL], count[PD], count[UD], tc, fc, ctc);
      o << line;
      if (m) {
        std::snprintf(line, sizeof line, "  %8.2f", noDc);
        o << line;
      }
      o << "\n";
    }
    o << "\nBlocked and undetected faults by unit and cause (uncollapsed, largest first)\n";
    std::snprintf(line, sizeof line, "  %-8s %-26s %7s %7s %8s %8s %8s %8s %8s %8s %8s  %s\n", "group", "unit", "BL",
                  "UD+PD", "scan_en", "constant", "blocked", "macro X", "launch", "held", "other", "example");
    o << line;
    for (const std::string &g : groups) {
      if (g == "chip")
        continue;
      struct Row {
        long bl = 0, ud = 0;
        long cause[7] = {0};
        std::string example;
      };
      std::map<std::string, Row> units;
      for (size_t p = 0; p < d.nl.pins.size(); p++) {
        if (!faults.used[p])
          continue;
        int cell = d.nl.pins[p].cell;
        if (groupOf(cell) != g)
          continue;
        for (int v = 0; v < 2; v++) {
          uint8_t c = model.cls[p * 2 + v];
          if (c != BL && c != UD && c != PD)
            continue;
          Row &row = units[unitNames[cell]];
          (c == BL ? row.bl : row.ud)++;
          row.cause[causeOfFault(m, (int)p, v)]++;
          if (row.example.empty())
            row.example = pinName(d, (int)p) + " " + (m ? (v ? "stf" : "str") : (v ? "sa1" : "sa0")) + " " +
                          clsName[c];
        }
      }
      std::vector<std::pair<long, std::string>> order;
      for (auto &u : units)
        order.push_back({-(u.second.bl + u.second.ud), u.first});
      std::sort(order.begin(), order.end());
      int shown = 0;
      for (auto &u : order) {
        if (shown++ >= 15)
          break;
        const Row &row = units[u.second];
        std::snprintf(line, sizeof line, "  %-8s %-26s %7ld %7ld %8ld %8ld %8ld %8ld %8ld %8ld %8ld  %s\n",
                      g.c_str(), u.second.c_str(), row.bl, row.ud, row.cause[0], row.cause[1], row.cause[2],
                      row.cause[3], row.cause[4], row.cause[6], row.cause[5], row.example.c_str());
        o << line;
      }
    }
    o << "\n";
  }
  // CAUSES OF UNDETECTED FAULTS
  const char *causeNames[] = {"scan enable held at 0 in capture", "net constant under the test constraints",
                              "unobservable under the test constraints", "fed by a macro output (X)",
                              "transition on a net without a launch", "other (X masking, abort, sequential)",
                              "fed by no register that changed in the random launch frames"};
  for (int m = 0; m < 2; m++) {
    const Model &model = m ? trans : stuck;
    o << "Causes of " << (m ? "transition" : "stuck-at") << " faults left undetected (BL, PD, UD, uncollapsed)\n";
    std::map<std::string, std::vector<long>> table;
    std::vector<std::string> example(7);
    for (size_t p = 0; p < d.nl.pins.size(); p++) {
      if (!faults.used[p])
        continue;
      const Pin &pin = d.nl.pins[p];
      for (int v = 0; v < 2; v++) {
        uint8_t cls = model.cls[p * 2 + v];
        if (cls != BL && cls != PD && cls != UD)
          continue;
        int cause = causeOfFault(m, (int)p, v);
        std::string g = copyOf(d, pin.cell);
        auto &row = table[g];
        row.resize(7, 0);
        row[cause]++;
        if (example[cause].empty())
          example[cause] = pinName(d, (int)p) + " " + (m ? (v ? "stf" : "str") : (v ? "sa1" : "sa0"));
      }
    }
    std::snprintf(line, sizeof line, "  %-8s %8s %8s %8s %8s %8s %8s %8s\n", "group", "scan_en", "constant",
                  "blocked", "macro X", "no launch", "held", "other");
    o << line;
    for (auto &row : table) {
      std::snprintf(line, sizeof line, "  %-8s %8ld %8ld %8ld %8ld %8ld %8ld %8ld\n", row.first.c_str(),
                    row.second[0], row.second[1], row.second[2], row.second[3], row.second[4], row.second[6],
                    row.second[5]);
      o << line;
    }
    for (int k = 0; k < 7; k++)
      if (!example[k].empty())
        o << "  " << causeNames[k] << ", for example " << example[k] << "\n";
    o << "\n";
  }

  // HELD REGISTERS
  o << "Scan registers of clk that kept their state in all " << transCauses.randomFrames
    << " random launch frames (report only)\n";
  std::snprintf(line, sizeof line, "  %-8s %-26s %7s %7s  %s\n", "group", "unit", "held", "scan", "registers");
  o << line;
  for (const std::string &g : groups) {
    if (g == "chip" || (g != "top" && g != groups.front()))
      continue;
    struct Row {
      long held = 0, scan = 0;
      std::vector<std::string> names;
    };
    std::map<std::string, Row> units;
    for (size_t f = 0; f < d.flops.size(); f++) {
      const Flop &fl = d.flops[f];
      if (!fl.scan || fl.domain != 0 || groupOf(fl.cell) != g)
        continue;
      Row &row = units[unitNames[fl.cell]];
      row.scan++;
      if (transCauses.changing[f] & 1)
        continue;
      row.held++;
      std::string name = d.nl.cells[fl.cell].name;
      size_t slash = name.rfind('/');
      std::string base = name.substr(slash == std::string::npos ? 0 : slash + 1);
      size_t bracket = base.find('[');
      if (bracket != std::string::npos)
        base = base.substr(0, bracket);
      if (row.names.size() < 4 && std::find(row.names.begin(), row.names.end(), base) == row.names.end())
        row.names.push_back(base);
    }
    std::vector<std::pair<long, std::string>> order;
    for (auto &u : units)
      if (u.second.held)
        order.push_back({-u.second.held, u.first});
    std::sort(order.begin(), order.end());
    int shown = 0;
    for (auto &u : order) {
      if (shown++ >= 20)
        break;
      const Row &row = units[u.second];
      std::string names;
      for (auto &n : row.names)
        names += (names.empty() ? "" : " ") + n;
      std::snprintf(line, sizeof line, "  %-8s %-26s %7ld %7ld  %s\n", g.c_str(), u.second.c_str(), row.held,
                    row.scan, names.c_str());
      o << line;
    }
  }
  o << "\n";

  // TRANSITION BY DOMAIN
  o << "Transition coverage of the chip by pulsed domain, sets added in order\n";
  {
    long total = 0, excluded = 0, dc = 0, other = 0;
    std::vector<long> bySet(sets.size(), 0);
    for (size_t p = 0; p < d.nl.pins.size(); p++) {
      if (!faults.used[p])
        continue;
      for (int v = 0; v < 2; v++) {
        int f = (int)p * 2 + v;
        total++;
        uint8_t c = trans.cls[f];
        if (c == RE || c == TI)
          excluded++;
        else if (c == DC)
          dc++;
        else if (c == DT || c == DM)
          other++;
        else if (c == DS && trans.set[f] >= 0 && trans.set[f] < (int)sets.size())
          bySet[trans.set[f]]++;
      }
    }
    long running = other;
    for (size_t k = 0; k < sets.size(); k++) {
      if (!sets[k].transition || !sets[k].ran)
        continue;
      running += bySet[k];
      double base = (double)std::max(1L, total - excluded);
      std::snprintf(line, sizeof line, "  up to %-12s TC %6.2f%% with chain test credit, %6.2f%% without\n",
                    sets[k].name.c_str(), 100.0 * (running + dc) / base, 100.0 * running / base);
      o << line;
    }
  }
  o << "\n";

  o << "PATTERNS\n";
  for (auto &s : sets)
    if (s.ran) {
      std::snprintf(line, sizeof line, "  %-12s %6zu\n", s.name.c_str(), s.patterns.size());
      o << line;
    }
  if (!flushIn.empty()) {
    std::snprintf(line, sizeof line, "  %-12s %6d\n", "flush", 3);
    o << line;
  }
  o << "\nCHAIN TEST CREDIT RULES\n";
  for (auto &r : rules)
    o << "- " << r << "\n";
  if (!o)
    fail("write error on " + path);
}
