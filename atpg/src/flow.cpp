#include "flow.h"

#include <sys/resource.h>

#include <cadical.hpp>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <dirent.h>
#include <fstream>
#include <iostream>
#include <sstream>
#include <thread>

const char *toolVersion = "pfd_atpg 1.0";

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "FAIL: %s\n", message.c_str());
  std::fflush(stderr);
  std::exit(1);
}

void note(const std::string &message) {
  std::printf("%s\n", message.c_str());
  std::fflush(stdout);
}

double wallSeconds() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

std::string joinPath(const std::string &a, const std::string &b) { return a.empty() ? b : a + "/" + b; }

bool isDetected(uint8_t c) { return c == DS || c == DC || c == DT || c == DM; }

void Flow::phase(const std::string &name, double since) {
  double now = wallSeconds();
  phases.push_back({name, now - since});
  char line[256];
  std::snprintf(line, sizeof line, "%-28s %8.1f s", name.c_str(), now - since);
  note(line);
  checkTime();
}

void Flow::checkTime() {
  if (opt.timeLimit > 0 && wallSeconds() - start > opt.timeLimit)
    fail("time limit of " + std::to_string((int)opt.timeLimit) + " s exceeded");
}

// PATTERN BLOCKS

Block Flow::pack(const PatternSet &set, size_t first, size_t count) const {
  Block b;
  b.count = (int)count;
  b.stateOne.assign(d.flops.size(), 0);
  b.stateZero.assign(d.flops.size(), 0);
  b.piOne.assign(d.nl.ports.size(), 0);
  b.piZero.assign(d.nl.ports.size(), 0);
  bool second = set.transition && d.anyChange(set.domain);
  if (second) {
    b.pi2One.assign(d.nl.ports.size(), 0);
    b.pi2Zero.assign(d.nl.ports.size(), 0);
  }
  for (size_t f = 0; f < d.flops.size(); f++)
    if (!d.flops[f].scan) {
      if (d.flops[f].loadState == 1)
        b.stateOne[f] = ~0ull;
      else if (d.flops[f].loadState == 0)
        b.stateZero[f] = ~0ull;
    }
  for (size_t k = 0; k < count; k++) {
    const Pattern &p = set.patterns[first + k];
    u64 bit = 1ull << k;
    for (int f : d.scanFlops)
      (p.state[f] ? b.stateOne[f] : b.stateZero[f]) |= bit;
    for (int i : d.pis) {
      if (d.piHold[i] == 2)
        continue;
      (p.pi[i] ? b.piOne[i] : b.piZero[i]) |= bit;
      if (second)
        ((d.changes(i, set.domain) ? p.pi2[i] : p.pi[i]) ? b.pi2One[i] : b.pi2Zero[i]) |= bit;
    }
  }
  return b;
}

// domain is that of a transition set whose changing ports take a second value, or -1
static Pattern fill(const Design &d, const Cube &cube, std::mt19937_64 &rng, int domain) {
  Pattern p;
  p.state.assign(d.flops.size(), 0);
  p.pi.assign(d.nl.ports.size(), 0);
  for (int f : d.scanFlops) {
    if (d.flops[f].fixed >= 0)
      p.state[f] = (uint8_t)d.flops[f].fixed;
    else if (cube.state[f] >= 0)
      p.state[f] = (uint8_t)cube.state[f];
    else
      p.state[f] = rng() & 1;
  }
  for (int i : d.pis) {
    int h = d.piHold[i];
    if (h == 0 || h == 1)
      p.pi[i] = (uint8_t)h;
    else if (h == 2)
      p.pi[i] = 0;
    else if (cube.pi[i] >= 0)
      p.pi[i] = (uint8_t)cube.pi[i];
    else
      p.pi[i] = rng() & 1;
  }
  if (domain < 0)
    return p;
  p.pi2 = p.pi;
  for (int i : d.pis) {
    if (!d.changes(i, domain))
      continue;
    if (cube.pi2[i] >= 0)
      p.pi2[i] = (uint8_t)cube.pi2[i];
    else
      p.pi2[i] = rng() & 1;
  }
  return p;
}

// ATPG

void Flow::atpg(PatternSet &set, Model &model) {
  double t0 = wallSeconds();
  int domain = set.domain;
  bool transition = set.transition;
  int setIndex = (int)(&set - &sets[0]);
  set.ran = true;
  bool any = false;
  for (int f : d.scanFlops)
    if (d.flops[f].domain == domain)
      any = true;
  if (!any) {
    log.push_back(set.name + ": no scan cells in the domain, set left empty");
    note(log.back());
    return;
  }

  bool second = transition && d.anyChange(domain);
  std::vector<int> targets;
  for (int r : model.fs->reps) {
    if (model.cls[r] != UD)
      continue;
    targets.push_back(r);
  }
  Simulator sim(d);
  std::vector<FaultSimScratch> scratch(opt.threads);
  for (auto &s : scratch)
    s.init(d.nl.netNames.size(), d.gates.size(), d.flops.size(), d.icgs.size(), d.pos.size());

  // detect every remaining target with a block of patterns, first index keeps the credit
  auto simulateBlock = [&](Block &b, std::vector<int> &list, std::vector<int> &firstBit) {
    firstBit.assign(list.size(), -1);
    parallel(opt.threads, (int)list.size(), [&](int t, int from, int to) {
      for (int i = from; i < to; i++) {
        int f = list[i];
        u64 pd;
        u64 det = simulateFault(d, b, domain, transition, f / 2, f & 1, scratch[t], &pd);
        if (det)
          firstBit[i] = __builtin_ctzll(det);
        else if (pd)
          model.possible[f] = 1;
      }
    });
  };

  // RANDOM PATTERNS
  int blocks = 0, quiet = 0;
  size_t before = targets.size();
  while (!targets.empty() && (int)set.patterns.size() < opt.maxPatterns) {
    Block b;
    b.count = 64;
    b.stateOne.assign(d.flops.size(), 0);
    b.stateZero.assign(d.flops.size(), 0);
    b.piOne.assign(d.nl.ports.size(), 0);
    b.piZero.assign(d.nl.ports.size(), 0);
    std::vector<u64> stateWord(d.flops.size(), 0), piWord(d.nl.ports.size(), 0);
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
      // resets are weighted to 1 in 8 active, because a held reset masks most of the logic
      if (h < 0 && d.nl.ports[i].name.find("rst_n") != std::string::npos)
        w |= rng() | rng();
      b.piOne[i] = w;
      b.piZero[i] = ~w;
    }
    if (second) {
      b.pi2One = b.piOne;
      b.pi2Zero = b.piZero;
      for (int i : d.pis)
        if (d.changes(i, domain)) {
          u64 w = rng();
          b.pi2One[i] = w;
          b.pi2Zero[i] = ~w;
        }
    }
    sim.run(b, domain, transition);
    blocks++;
    std::vector<int> firstBit;
    simulateBlock(b, targets, firstBit);
    u64 used = 0;
    for (size_t i = 0; i < targets.size(); i++)
      if (firstBit[i] >= 0)
        used |= 1ull << firstBit[i];
    std::vector<int> index(64, -1);
    for (int k = 0; k < 64; k++)
      if ((used >> k) & 1) {
        if ((int)set.patterns.size() >= opt.maxPatterns)
          break;
        index[k] = (int)set.patterns.size();
        Pattern p;
        p.state.assign(d.flops.size(), 0);
        p.pi.assign(d.nl.ports.size(), 0);
        for (int f : d.scanFlops)
          p.state[f] = (b.stateOne[f] >> k) & 1;
        for (int i : d.pis)
          p.pi[i] = (b.piOne[i] >> k) & 1;
        if (second) {
          p.pi2.assign(d.nl.ports.size(), 0);
          for (int i : d.pis)
            p.pi2[i] = (b.pi2One[i] >> k) & 1;
        }
        set.patterns.push_back(p);
      }
    std::vector<int> rest;
    int found = 0;
    for (size_t i = 0; i < targets.size(); i++) {
      int f = targets[i];
      if (firstBit[i] >= 0 && index[firstBit[i]] >= 0) {
        model.cls[f] = DS;
        model.set[f] = (int8_t)setIndex;
        model.pattern[f] = index[firstBit[i]];
        found++;
      } else
        rest.push_back(f);
    }
    targets.swap(rest);
    if ((size_t)found < std::max<size_t>(4, before / 4000))
      quiet++;
    else
      quiet = 0;
    if (quiet >= 3 || blocks >= 400)
      break;
    checkTime();
  }
  size_t randomPatterns = set.patterns.size();
  size_t afterRandom = targets.size();
  double randomSeconds = wallSeconds() - t0;
  double satSeconds = 0, simSeconds = 0;

  // DETERMINISTIC PATTERNS
  std::vector<int> satTargets;
  long screened = 0, screenTests = 0, screenAborts = 0;
  {
    const Causes &causes = transition ? transCauses : stuckCauses;
    // The stuck-at proof in the same domain carries over to a transition fault, because the capture
    // frame sees a subset of the load states and no outputs. Non-scan cells of the domain can take a
    // state after the launch pulse that the stuck-at model did not allow, so they stop the carry-over.
    bool knownNonscan = false, anyNonscan = false;
    for (const Flop &fl : d.flops)
      if (!fl.scan && fl.domain == domain) {
        anyNonscan = true;
        knownNonscan |= fl.loadState != 2;
      }
    std::vector<int> candidates;
    for (int f : targets) {
      if (d.clockNet[d.nl.pins[f / 2].net])
        continue;
      if (transition) {
        int sr = faults.rep[f];
        bool carried = stuck.cls[sr] != DS &&
                       ((!knownNonscan && (stuck.untestable[sr] >> domain & 1)) ||
                        (!anyNonscan && (stuck.xBlocked[sr] >> domain & 1)));
        if (carried) {
          (stuck.untestable[sr] >> domain & 1 ? model.untestable : model.xBlocked)[f] |= (uint8_t)(1 << domain);
          screened++;
          continue;
        }
      }
      if (causes.untestable(d, f, transition, domain))
        candidates.push_back(f);
      else
        satTargets.push_back(f);
    }

    // screened faults still need their own SAT proof
    std::vector<int8_t> verdict(candidates.size(), 0);
    std::vector<SatEngine *> provers;
    for (int t = 0; t < opt.threads; t++)
      provers.push_back(makeSatEngine(d));
    parallel(opt.threads, (int)candidates.size(), [&](int t, int from, int to) {
      Cube cube;
      cube.clear(d.flops.size(), d.nl.ports.size());
      for (int i = from; i < to; i++) {
        int f = candidates[i];
        SatResult r = satGenerate(*provers[t], f / 2, f & 1, domain, transition, false, cube, false, opt.conflicts);
        verdict[i] = r == SatResult::Untestable ? 1 : r == SatResult::Test ? 2 : 0;
      }
    });
    for (auto *e : provers)
      freeSat(e);
    std::vector<int> merged;
    for (size_t i = 0; i < candidates.size(); i++) {
      int f = candidates[i];
      if (verdict[i] == 1) {
        model.untestable[f] |= (uint8_t)(1 << domain);
        screened++;
      } else if (verdict[i] == 2) {
        merged.push_back(f);
        screenTests++;
      } else
        screenAborts++;
    }
    if (!merged.empty()) {
      merged.insert(merged.end(), satTargets.begin(), satTargets.end());
      std::sort(merged.begin(), merged.end());
      satTargets.swap(merged);
    }
  }
  std::vector<SatEngine *> engines;
  for (int t = 0; t < opt.threads; t++)
    engines.push_back(makeSatEngine(d));
  std::vector<uint8_t> satTest(faults.rep.size(), 0);
  std::atomic<long> aborts{0}, untestable{0}, tests{0};
  int round = 0;
  const size_t roundSize = (size_t)opt.threads * 192;
  auto generate = [&](const std::vector<int> &list, bool threeValued) {
    size_t cursor = 0;
    while (cursor < list.size() && (int)set.patterns.size() < opt.maxPatterns) {
      std::vector<int> batch;
      while (cursor < list.size() && batch.size() < roundSize) {
        int f = list[cursor++];
        if (model.cls[f] == UD)
          batch.push_back(f);
      }
      if (batch.empty())
        break;
      std::vector<std::vector<Cube>> cubes(opt.threads);
      double satStart = wallSeconds();
      parallel(opt.threads, (int)batch.size(), [&](int t, int from, int to) {
        Cube cube;
        cube.clear(d.flops.size(), d.nl.ports.size());
        int merged = 0;
        auto close = [&]() {
          if (merged)
            cubes[t].push_back(cube);
          cube.clear(d.flops.size(), d.nl.ports.size());
          merged = 0;
        };
        for (int i = from; i < to; i++) {
          int f = batch[i];
          SatResult r = SatResult::Conflict;
          if (merged) {
            Cube trial = cube;
            r = satGenerate(*engines[t], f / 2, f & 1, domain, transition, false, trial, true, opt.conflicts,
                            threeValued);
            if (r == SatResult::Test) {
              cube = trial;
              merged++;
            }
          }
          if (r == SatResult::Conflict) {
            Cube trial;
            trial.clear(d.flops.size(), d.nl.ports.size());
            r = satGenerate(*engines[t], f / 2, f & 1, domain, transition, false, trial, false, opt.conflicts,
                            threeValued);
            if (r == SatResult::Test) {
              close();
              cube = trial;
              merged = 1;
            }
          }
          if (r == SatResult::Test) {
            tests++;
            satTest[f] = 1;
          } else if (r == SatResult::Untestable) {
            // a three-valued proof means no test survives the unknown sources, which blocks the fault as well
            (threeValued ? model.xBlocked : model.untestable)[f] |= (uint8_t)(1 << domain);
            untestable++;
          } else if (r == SatResult::Abort)
            aborts++;
          if (merged >= 48)
            close();
        }
        close();
      });
      satSeconds += wallSeconds() - satStart;
      double simStart = wallSeconds();
      PatternSet fresh;
      fresh.domain = domain;
      fresh.transition = transition;
      std::mt19937_64 fillRng(opt.seed * 7919 + (uint64_t)setIndex * 104729 + (uint64_t)round * 15485863);
      for (auto &cubeList : cubes)
        for (auto &c : cubeList)
          fresh.patterns.push_back(fill(d, c, fillRng, second ? domain : -1));
      round++;
      std::vector<int> live;
      for (int f : targets)
        if (model.cls[f] == UD)
          live.push_back(f);
      for (size_t first = 0; first < fresh.patterns.size(); first += 64) {
        size_t count = std::min<size_t>(64, fresh.patterns.size() - first);
        Block b = pack(fresh, first, count);
        sim.run(b, domain, transition);
        std::vector<int> firstBit;
        simulateBlock(b, live, firstBit);
        u64 usedBits = 0;
        for (size_t i = 0; i < live.size(); i++)
          if (firstBit[i] >= 0)
            usedBits |= 1ull << firstBit[i];
        std::vector<int> index(64, -1);
        for (size_t k = 0; k < count; k++)
          if ((usedBits >> k) & 1 && (int)set.patterns.size() < opt.maxPatterns) {
            index[k] = (int)set.patterns.size();
            set.patterns.push_back(fresh.patterns[first + k]);
          }
        std::vector<int> rest;
        for (size_t i = 0; i < live.size(); i++) {
          int f = live[i];
          if (firstBit[i] >= 0 && index[firstBit[i]] >= 0) {
            model.cls[f] = DS;
            model.set[f] = (int8_t)setIndex;
            model.pattern[f] = index[firstBit[i]];
          } else
            rest.push_back(f);
        }
        live.swap(rest);
      }
      simSeconds += wallSeconds() - simStart;
      checkTime();
    }
  };
  generate(satTargets, false);

  // A two-valued test can lean on an unknown source (macro output, uninitialized cell). Faults whose test
  // failed in simulation are tried again with the three-valued encoding.
  std::vector<int> retry;
  for (int f : satTargets)
    if (model.cls[f] == UD && satTest[f])
      retry.push_back(f);
  long testsBefore = tests;
  size_t retried = retry.size();
  generate(retry, true);
  long retryTests = tests - testsBefore;
  for (auto *e : engines)
    freeSat(e);
  size_t left = 0;
  for (int f : targets)
    if (model.cls[f] == UD)
      left++;
  std::ostringstream line;
  line << set.name << ": " << before << " targets, random " << randomPatterns << " patterns in " << blocks
       << " blocks left " << afterRandom << ", " << screened << " proven untestable before generation (screening "
       << "rejected by SAT on " << screenTests << ", aborted on " << screenAborts << "), SAT " << satTargets.size() << " tried (" << tests << " tests, "
       << untestable << " untestable, " << aborts << " aborted, " << retried << " retried three-valued with "
       << retryTests << " tests), " << set.patterns.size() << " patterns, " << left
       << " left; random " << (int)randomSeconds << " s, SAT " << (int)satSeconds << " s, simulation of SAT patterns "
       << (int)simSeconds << " s";
  log.push_back(line.str());
  note(line.str());
  compact(set, model, setIndex, scratch);
  phase(set.name, t0);
}

// PATTERN COMPACTION

// Patterns are fault simulated in reverse order and a pattern is kept only when it is the last one to
// detect some fault. A forward pass over the kept patterns then gives every fault its first pattern.
void Flow::compact(PatternSet &set, Model &model, int setIndex, std::vector<FaultSimScratch> &scratch) {
  if (set.patterns.empty())
    return;
  Simulator sim(d);
  std::vector<int> list;
  for (int r : model.fs->reps)
    if (model.cls[r] == DS && model.set[r] == setIndex)
      list.push_back(r);
  size_t before = set.patterns.size();
  auto detect = [&](Block &b, std::vector<int> &faultList, std::vector<u64> &mask) {
    mask.assign(faultList.size(), 0);
    parallel(opt.threads, (int)faultList.size(), [&](int t, int from, int to) {
      for (int i = from; i < to; i++) {
        u64 pd;
        mask[i] = simulateFault(d, b, set.domain, set.transition, faultList[i] / 2, faultList[i] & 1, scratch[t], &pd);
      }
    });
  };
  std::vector<uint8_t> keep(set.patterns.size(), 0);
  std::vector<int> live = list;
  size_t blocks = (set.patterns.size() + 63) / 64;
  for (size_t bi = blocks; bi-- > 0 && !live.empty();) {
    size_t first = bi * 64, count = std::min<size_t>(64, set.patterns.size() - first);
    Block b = pack(set, first, count);
    sim.run(b, set.domain, set.transition);
    std::vector<u64> mask;
    detect(b, live, mask);
    std::vector<int> rest;
    for (size_t i = 0; i < live.size(); i++) {
      u64 m = mask[i];
      if (!m) {
        rest.push_back(live[i]);
        continue;
      }
      // prefer a pattern already kept, otherwise the latest one
      u64 kept = 0;
      for (size_t k = 0; k < count; k++)
        if (keep[first + k])
          kept |= 1ull << k;
      u64 pick = (m & kept) ? (m & kept) : m;
      keep[first + 63 - __builtin_clzll(pick)] = 1;
    }
    live.swap(rest);
    checkTime();
  }
  if (!live.empty())
    fail(set.name + ": " + std::to_string(live.size()) + " faults not detected again by their patterns");
  std::vector<Pattern> kept;
  for (size_t k = 0; k < set.patterns.size(); k++)
    if (keep[k])
      kept.push_back(std::move(set.patterns[k]));
  set.patterns.swap(kept);

  // FIRST DETECTING PATTERN
  live = list;
  for (size_t first = 0; first < set.patterns.size() && !live.empty(); first += 64) {
    size_t count = std::min<size_t>(64, set.patterns.size() - first);
    Block b = pack(set, first, count);
    sim.run(b, set.domain, set.transition);
    std::vector<u64> mask;
    detect(b, live, mask);
    std::vector<int> rest;
    for (size_t i = 0; i < live.size(); i++) {
      if (mask[i])
        model.pattern[live[i]] = (int)first + __builtin_ctzll(mask[i]);
      else
        rest.push_back(live[i]);
    }
    live.swap(rest);
  }
  if (!live.empty())
    fail(set.name + ": " + std::to_string(live.size()) + " faults lost by compaction");
  std::ostringstream line;
  line << set.name << ": compaction kept " << set.patterns.size() << " of " << before << " patterns";
  log.push_back(line.str());
  note(line.str());
}

// PROOFS

void Flow::proofs() {
  double t0 = wallSeconds();
  auto domainsOf = [&](bool transition) {
    int domains = 0;
    for (auto &s : sets)
      if (s.ran && s.transition == transition)
        for (int f : d.scanFlops)
          if (d.flops[f].domain == s.domain)
            domains |= 1 << s.domain;
    return domains;
  };
  int domains = domainsOf(false), tdomains = domainsOf(true);
  std::vector<SatEngine *> engines;
  for (int t = 0; t < opt.threads; t++)
    engines.push_back(makeSatEngine(d));
  // stuck-at SAT with every test constraint removed: 1 test, 2 untestable, 0 abort
  auto freeProof = [&](const std::vector<int> &list, std::vector<uint8_t> &verdict) {
    verdict.assign(list.size(), 0);
    parallel(opt.threads, (int)list.size(), [&](int t, int from, int to) {
      Cube cube;
      cube.clear(d.flops.size(), d.nl.ports.size());
      for (int i = from; i < to; i++) {
        int f = list[i];
        SatResult r = satGenerate(*engines[t], f / 2, f & 1, 0, false, true, cube, false, opt.conflicts * 5);
        verdict[i] = r == SatResult::Test ? 1 : r == SatResult::Untestable ? 2 : 0;
      }
    });
  };

  // STUCK-AT
  // a fault blocked only by unknown values stays PD when simulation saw it possibly detected
  std::vector<int> list;
  for (int r : faults.reps) {
    if (stuck.cls[r] != UD || !domains || ((stuck.untestable[r] | stuck.xBlocked[r]) & domains) != domains)
      continue;
    if (stuck.possible[r] && (stuck.untestable[r] & domains) != domains)
      continue;
    list.push_back(r);
  }
  std::vector<uint8_t> verdict;
  freeProof(list, verdict);
  int re = 0, bl = 0, sud = 0;
  for (size_t i = 0; i < list.size(); i++) {
    uint8_t c = verdict[i] == 2 ? RE : verdict[i] == 1 ? BL : UD;
    stuck.cls[list[i]] = c;
    re += c == RE;
    bl += c == BL;
    sud += c == UD;
  }

  // CELLS WITHOUT LOADS
  // Clock tree load cells sit on clock nets, which test generation leaves out. Their faults reach no
  // observation point, which the free proof shows directly.
  std::vector<uint8_t> drives(d.nl.cells.size(), 0);
  for (const Pin &pin : d.nl.pins)
    if (pin.output && (!d.nl.sinks[pin.net].empty() || !d.obs[pin.net].empty()))
      drives[pin.cell] = 1;
  int dangling = 0;
  for (Model *m : {&stuck, &trans}) {
    std::vector<int> loose;
    for (int r : m->fs->reps)
      if (m->cls[r] == UD && !drives[d.nl.pins[r / 2].cell])
        loose.push_back(r);
    std::vector<uint8_t> looseVerdict;
    freeProof(loose, looseVerdict);
    for (size_t i = 0; i < loose.size(); i++)
      if (looseVerdict[i] == 2) {
        m->cls[loose[i]] = RE;
        dangling++;
      }
  }

  // TRANSITION
  // Untestable in every pulsed domain by the two-frame proofs. The free stuck-at proof of the initial
  // value decides between RE and BL, reusing the stuck-at class where it already rests on one.
  std::vector<int> tlist, ask;
  for (int r : transFaults.reps)
    if (trans.cls[r] == UD && tdomains && ((trans.untestable[r] | trans.xBlocked[r]) & tdomains) == tdomains &&
        !(trans.possible[r] && (trans.untestable[r] & tdomains) != tdomains)) {
      tlist.push_back(r);
      uint8_t sc = stuck.cls[faults.rep[r]];
      if (sc != DS && sc != BL && sc != RE)
        ask.push_back(r);
    }
  std::vector<uint8_t> askVerdict;
  freeProof(ask, askVerdict);
  std::unordered_map<int, uint8_t> asked;
  for (size_t i = 0; i < ask.size(); i++)
    asked[ask[i]] = askVerdict[i];
  int tre = 0, tbl = 0, tud = 0;
  for (int r : tlist) {
    uint8_t sc = stuck.cls[faults.rep[r]];
    uint8_t free = sc == DS || sc == BL ? 1 : sc == RE ? 2 : asked[r];
    trans.cls[r] = free == 2 ? RE : free == 1 ? BL : UD;
    tre += free == 2;
    tbl += free == 1;
    tud += free == 0;
  }
  for (auto *e : engines)
    freeSat(e);
  std::ostringstream line;
  line << "proofs: stuck-at " << list.size() << " candidates, " << re << " redundant, " << bl << " blocked, " << sud
       << " aborted; transition " << tlist.size() << " candidates (" << ask.size() << " new free proofs), " << tre
       << " redundant, " << tbl << " blocked, " << tud << " aborted; " << dangling
       << " faults on cells without loads redundant";
  log.push_back(line.str());
  note(line.str());
  phase("proofs", t0);
}

// MAIN FLOW

static std::vector<std::string> libertyFiles(const std::vector<std::string> &items) {
  std::vector<std::string> files;
  for (const std::string &item : items) {
    DIR *dir = opendir(item.c_str());
    if (!dir) {
      files.push_back(item);
      continue;
    }
    std::vector<std::string> names;
    while (dirent *e = readdir(dir)) {
      std::string n = e->d_name;
      bool lib = n.find(".lib") != std::string::npos;
      bool typical = n.find("_TT_") != std::string::npos;
      bool macro = n.rfind("fakeram", 0) == 0;
      if (lib && (typical || macro))
        names.push_back(item + "/" + n);
    }
    closedir(dir);
    std::sort(names.begin(), names.end());
    files.insert(files.end(), names.begin(), names.end());
  }
  return files;
}

void Flow::run() {
  start = wallSeconds();
  rng.seed(opt.seed);
  double t0 = start;

  // INPUTS
  auto files = libertyFiles(opt.liberty);
  if (files.empty())
    fail("no Liberty files");
  for (auto &f : files)
    lib.read(f);
  lib.finish();
  phase("liberty", t0);
  t0 = wallSeconds();
  d.nl.read(opt.netlists, opt.top, lib);
  d.build(lib);
  d.traceChains(opt.chains, opt.partChains);
  d.readConstraints(opt.constraints);
  for (auto &s : d.constraints.hold)
    log.push_back("hold " + s.first + " = " + std::to_string(s.second));
  for (int dom = 0; dom < 2; dom++) {
    int count = 0;
    for (int i : d.pis)
      count += d.changes(i, dom);
    if (count)
      log.push_back(std::string("change between launch and capture on ") + (dom ? "ring_clk" : "clk") + ": " +
                    std::to_string(count) + " input ports");
  }
  std::string loadReport;
  d.simulateLoad(loadReport);
  log.push_back(loadReport);
  {
    std::ostringstream line;
    int latches = 0;
    for (auto &c : d.nl.cells) {
      Kind k = lib.cells[c.lib].kind;
      latches += k == Kind::LatchLow || k == Kind::LatchHigh;
    }
    line << "design " << d.nl.top << ": " << d.nl.cells.size() << " cells, " << d.gates.size() << " gates, "
         << d.scanFlops.size() << " scan cells, " << d.flops.size() - d.scanFlops.size() << " non-scan cells, "
         << latches << " latches, " << d.icgs.size() << " clock gates, " << d.chains.size() << " chains (longest "
         << d.maxChain << ")";
    log.push_back(line.str());
    note(line.str());
    note(loadReport);
  }
  if (d.bistFlop < 0 && d.nl.top == "pfd_top")
    fail("the BIST enable register is not held by the constraints");
  phase("netlist", t0);

  // FAULTS
  t0 = wallSeconds();
  faults.collapse(d, false);
  transFaults.collapse(d, true);
  stuck.fs = &faults;
  trans.fs = &transFaults;
  size_t nf = d.nl.pins.size() * 2;
  for (Model *m : {&stuck, &trans}) {
    m->cls.assign(nf, UD);
    m->set.assign(nf, -1);
    m->pattern.assign(nf, -1);
    m->untestable.assign(nf, 0);
    m->xBlocked.assign(nf, 0);
    m->possible.assign(nf, 0);
    m->credit.assign(nf, 0);
  }
  tieNet.assign(d.nl.netNames.size(), 0);
  for (const Pin &p : d.nl.pins) {
    Kind k = lib.cells[d.nl.cells[p.cell].lib].kind;
    if (p.output && (k == Kind::TieHi || k == Kind::TieLo))
      tieNet[p.net] = k == Kind::TieHi ? 2 : 1;
  }
  // a class made only of tied faults is not targeted
  size_t tiedClasses = 0;
  for (Model *m : {&stuck, &trans}) {
    std::vector<uint8_t> allTied(nf, 1);
    for (size_t f = 0; f < nf; f++) {
      if (m->fs->rep[f] < 0)
        continue;
      int tv = tieNet[d.nl.pins[f / 2].net];
      bool tied = tv && (int)(f & 1) == tv - 1;
      if (!tied)
        allTied[m->fs->rep[f]] = 0;
    }
    for (int r : m->fs->reps)
      if (allTied[r]) {
        m->cls[r] = TI;
        tiedClasses += m == &stuck;
      }
  }
  {
    size_t pins = 0;
    for (auto u : faults.used)
      pins += u;
    std::ostringstream line;
    line << "faults: " << pins << " pins, " << pins * 2 << " uncollapsed per model, " << faults.reps.size()
         << " collapsed stuck-at, " << transFaults.reps.size() << " collapsed transition, " << tiedClasses
         << " tied stuck-at classes";
    log.push_back(line.str());
    note(line.str());
  }
  readCredits();
  stuckCauses = findCauses(d, false);
  transCauses = findCauses(d, true);
  findChanging(d, transCauses, opt.seed + 7919, 64);
  phase("faults", t0);

  if (const char *debug = getenv("ATPG_DEBUG")) {
    std::stringstream ss(debug);
    std::string name, model;
    int domain = 0;
    ss >> name >> model >> domain;
    bool transition = model == "str" || model == "stf";
    int value = model == "sa1" || model == "stf";
    for (size_t p = 0; p < d.nl.pins.size(); p++) {
      const Pin &pin = d.nl.pins[p];
      if (d.nl.cells[pin.cell].name + "/" + lib.cells[d.nl.cells[pin.cell].lib].pins[pin.libPin].name != name)
        continue;
      SatEngine *engine = makeSatEngine(d);
      Cube cube;
      cube.clear(d.flops.size(), d.nl.ports.size());
      SatResult r = satGenerate(*engine, (int)p, value, domain, transition, false, cube, false, opt.conflicts,
                                getenv("ATPG_THREE") != nullptr);
      std::printf("debug %s %s: SAT result %d\n", name.c_str(), model.c_str(), (int)r);
      PatternSet one;
      one.domain = domain;
      one.transition = transition;
      one.patterns.push_back(fill(d, cube, rng, transition && d.anyChange(domain) ? domain : -1));
      Block b = pack(one, 0, 1);
      Simulator(d).run(b, domain, transition);
      FaultSimScratch scratch;
      scratch.init(d.nl.netNames.size(), d.gates.size(), d.flops.size(), d.icgs.size(), d.pos.size());
      u64 pd;
      u64 det = simulateFault(d, b, domain, transition, (int)p, value, scratch, &pd);
      std::printf("debug valid %llx det %llx pd %llx act %d\n", (unsigned long long)b.valid, (unsigned long long)det,
                  (unsigned long long)pd, (int)((value ? b.f1.one[pin.net] : b.f1.zero[pin.net]) & 1));
      if (transition)
        std::printf("debug sim site f1 %d%d f2 %d%d\n", (int)(b.f1.one[pin.net] & 1), (int)(b.f1.zero[pin.net] & 1),
                    (int)(b.f2.one[pin.net] & 1), (int)(b.f2.zero[pin.net] & 1));
      if (const char *flop = getenv("ATPG_FLOP"))
        for (size_t f = 0; f < d.flops.size(); f++)
          if (d.nl.cells[d.flops[f].cell].name == flop) {
            const Flop &fl = d.flops[f];
            std::printf("debug sim flop state %d%d state2 %d%d next %d%d d2 %d%d se2 %d%d icgs %zu\n",
                        (int)(b.stateOne[f] & 1), (int)(b.stateZero[f] & 1), (int)(b.state2One[f] & 1),
                        (int)(b.state2Zero[f] & 1), (int)(b.nextOne[f] & 1), (int)(b.nextZero[f] & 1),
                        (int)(b.f2.one[fl.d] & 1), (int)(b.f2.zero[fl.d] & 1), (int)(b.f2.one[fl.se] & 1),
                        (int)(b.f2.zero[fl.se] & 1), fl.icgs.size());
            for (int i : fl.icgs)
              std::printf("debug sim icg ena f1 %d%d f2 %d%d\n", (int)(b.f1.one[d.icgs[i].ena] & 1),
                          (int)(b.f1.zero[d.icgs[i].ena] & 1), (int)(b.f2.one[d.icgs[i].ena] & 1),
                          (int)(b.f2.zero[d.icgs[i].ena] & 1));
          }
      freeSat(engine);
    }
    std::exit(0);
  }

  // SETS
  sets.clear();
  for (const char *name : {"stuck_clk", "stuck_ring", "trans_clk", "trans_ring"}) {
    PatternSet s;
    s.name = name;
    s.domain = s.name.find("ring") != std::string::npos;
    s.transition = s.name[0] == 't';
    sets.push_back(s);
  }
  auto wanted = [&](const std::string &n) {
    return std::find(opt.sets.begin(), opt.sets.end(), n) != opt.sets.end();
  };
  if (wanted("flush")) {
    t0 = wallSeconds();
    chainCredit();
    phase("flush", t0);
  }
  for (auto &s : sets)
    if (wanted(s.name))
      atpg(s, s.transition ? trans : stuck);
  proofs();

  // CHAIN TEST CREDIT AND CLASSES PER FAULT
  for (Model *m : {&stuck, &trans}) {
    for (size_t f = 0; f < nf; f++) {
      int r = m->fs->rep[f];
      if (r < 0)
        continue;
      if ((int)f != r) {
        m->cls[f] = m->cls[r];
        m->set[f] = m->set[r];
        m->pattern[f] = m->pattern[r];
      }
      int tv = tieNet[d.nl.pins[f / 2].net];
      bool tied = tv && (int)(f & 1) == tv - 1;
      if (tied && !isDetected(m->cls[f]))
        m->cls[f] = TI;
      else if (m->cls[f] == TI)
        m->cls[f] = RE; // an untied member of a tied class is constant as well
    }
    for (size_t f = 0; f < nf; f++) {
      if (m->fs->rep[f] < 0)
        continue;
      if (m->credit[f] && m->cls[f] != DS) {
        m->cls[f] = DC;
        m->set[f] = 4;
        m->pattern[f] = 0;
      } else if (m->cls[f] == UD && m->possible[m->fs->rep[f]])
        m->cls[f] = PD;
    }
  }
  applyCredits();

  // OUTPUTS
  t0 = wallSeconds();
  attributeUnits();
  for (auto &s : sets)
    if (s.ran)
      writeStil(s);
  if (wanted("flush"))
    writeFlush();
  writeFaults();
  writeCoverage();
  phase("outputs", t0);
  writeRun();
}

static void usage() {
  std::fprintf(stderr,
               "usage: pfd_atpg --top NAME --netlist FILE... --liberty DIR|FILE... --chains FILE [--part-chains FILE]\n"
               "       --constraints FILE --out DIR [--threads N] [--seed N] [--sets a,b] [--max-patterns N]\n"
               "       [--time-limit S] [--conflicts N] [--credit FILE]...\n");
}

int main(int argc, char **argv) {
  Flow flow;
  Options &o = flow.opt;
  for (int i = 0; i < argc; i++)
    o.commandLine += (i ? " " : "") + std::string(argv[i]);
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc)
        fail("option " + a + " needs a value");
      return argv[++i];
    };
    if (a == "--top")
      o.top = value();
    else if (a == "--netlist")
      o.netlists.push_back(value());
    else if (a == "--liberty")
      o.liberty.push_back(value());
    else if (a == "--chains")
      o.chains = value();
    else if (a == "--part-chains")
      o.partChains = value();
    else if (a == "--constraints")
      o.constraints = value();
    else if (a == "--out")
      o.out = value();
    else if (a == "--threads")
      o.threads = std::stoi(value());
    else if (a == "--seed")
      o.seed = std::stoull(value());
    else if (a == "--sets") {
      o.sets.clear();
      std::stringstream ss(value());
      std::string s;
      while (std::getline(ss, s, ','))
        o.sets.push_back(s);
    } else if (a == "--max-patterns")
      o.maxPatterns = std::stoi(value());
    else if (a == "--time-limit")
      o.timeLimit = std::stod(value());
    else if (a == "--conflicts")
      o.conflicts = std::stol(value());
    else if (a == "--credit")
      o.credits.push_back(value());
    else if (a == "-h" || a == "--help") {
      usage();
      return 0;
    } else {
      usage();
      fail("unknown option " + a);
    }
  }
  if (o.top.empty() || o.netlists.empty() || o.liberty.empty() || o.chains.empty() || o.constraints.empty() ||
      o.out.empty()) {
    usage();
    fail("missing required option");
  }
  if (o.threads < 1 || o.threads > 64)
    fail("thread count must be 1 to 64");
  for (auto &s : o.sets)
    if (s != "stuck_clk" && s != "stuck_ring" && s != "trans_clk" && s != "trans_ring" && s != "flush")
      fail("unknown set " + s);
  if (system(("mkdir -p '" + o.out + "'").c_str()) != 0)
    fail("cannot create " + o.out);
  flow.run();
  return 0;
}

void Flow::writeRun() {
  struct rusage usage;
  getrusage(RUSAGE_SELF, &usage);
  std::ofstream out(joinPath(opt.out, "run.txt"));
  if (!out)
    fail("cannot write run.txt");
  out << "tool\t" << toolVersion << "\n";
  out << "CaDiCaL\t" << CaDiCaL::Solver::version() << "\n";
  out << "command\t" << opt.commandLine << "\n";
  out << "top\t" << opt.top << "\n";
  out << "threads\t" << opt.threads << "\n";
  out << "seed\t" << opt.seed << "\n";
  out << "conflict limit\t" << opt.conflicts << "\n";
  out << "\nphase\twall s\n";
  double total = 0;
  for (auto &p : phases) {
    char v[32];
    std::snprintf(v, sizeof v, "%.1f", p.second);
    out << p.first << "\t" << v << "\n";
    total += p.second;
  }
  char v[64];
  std::snprintf(v, sizeof v, "%.1f", wallSeconds() - start);
  out << "total\t" << v << "\n";
  out << "peak RSS MB\t" << usage.ru_maxrss / 1024 << "\n\n";
  for (auto &l : log)
    out << l << "\n";
  note(std::string("total ") + v + " s, peak RSS " + std::to_string(usage.ru_maxrss / 1024) + " MB");
  if (!out)
    fail("write error on run.txt");
}
