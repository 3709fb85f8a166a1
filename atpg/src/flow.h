#pragma once

#include "atpg.h"

#include <random>
#include <thread>

struct Pattern {
  std::vector<uint8_t> state; // per flop, scan flops only
  std::vector<uint8_t> pi;    // per port, inputs only
  std::vector<uint8_t> pi2;   // per port after the launch pulse, transition sets only
};

struct PatternSet {
  std::string name;
  int domain = 0;
  bool transition = false;
  bool ran = false;
  std::vector<Pattern> patterns;
};

struct Causes {
  std::vector<int> constant; // per net: 0, 1 or 2 for not constant
  std::vector<uint8_t> observable;
  std::vector<uint8_t> pinBlocked;
  std::vector<uint8_t> launch; // per net: bit per domain whose cells feed it
  std::vector<uint8_t> changing; // per flop: bit per domain, changed in a random launch frame
  std::vector<uint8_t> reach;    // per net: bit per domain, fed by a register that changed
  int randomFrames = 0;
  bool untestable(const Design &d, int fault, bool transition, int domain) const;
};

Causes findCauses(const Design &d, bool transition);
void findChanging(const Design &d, Causes &c, uint64_t seed, int blocks);

struct Options {
  std::string commandLine;
  std::string top, chains, partChains, constraints, out;
  std::vector<std::string> netlists, liberty, credits;
  std::vector<std::string> sets = {"stuck_clk", "stuck_ring", "trans_clk", "trans_ring", "flush"};
  int threads = 1;
  uint64_t seed = 1;
  int maxPatterns = 100000;
  double timeLimit = 0;
  long conflicts = 2000;
};

struct Model {
  const FaultSet *fs = nullptr;
  std::vector<uint8_t> cls;   // per fault index pin * 2 + value
  std::vector<int8_t> set;    // set index or -1
  std::vector<int> pattern;
  std::vector<uint8_t> untestable; // bit per domain proven untestable under the constraints
  std::vector<uint8_t> xBlocked;   // bit per domain proven untestable once unknown values are kept unknown
  std::vector<uint8_t> possible;
  std::vector<uint8_t> credit;     // chain test credit
};

struct CreditRow {
  int fault;
  bool transition;
  uint8_t cls;
  int pattern;
};

struct Flow {
  Options opt;
  Library lib;
  Design d;
  FaultSet faults, transFaults;
  Model stuck, trans;
  Causes stuckCauses, transCauses;
  std::vector<PatternSet> sets;
  std::vector<std::pair<std::string, double>> phases;
  std::vector<std::string> log;
  std::vector<std::string> rules;
  std::vector<uint8_t> tieNet;
  std::vector<std::string> unitNames; // per cell
  std::vector<CreditRow> creditRows;
  std::vector<std::string> flushIn, flushOut; // per chain, characters in time order
  double start = 0;
  bool masksStarted = false;
  std::mt19937_64 rng;

  void run();
  void phase(const std::string &name, double since);
  void checkTime();
  void chainCredit();
  void atpg(PatternSet &set, Model &model);
  void proofs();
  void compact(PatternSet &set, Model &model, int setIndex, std::vector<FaultSimScratch> &scratch);
  void readCredits();
  void applyCredits();
  void writeStil(const PatternSet &set);
  void writeFlush();
  void attributeUnits();
  void writeFaults();
  void writeCoverage();
  void writeRun();
  Block pack(const PatternSet &set, size_t first, size_t count) const;
};

std::string levelOf(const Design &d, int cell);
std::string copyOf(const Design &d, int cell);
bool isDetected(uint8_t cls);
extern const char *toolVersion;

// Static split of count items over threads, so that results do not depend on scheduling.
template <class F> void parallel(int threads, int count, F work) {
  if (threads <= 1 || count < 2) {
    for (int t = 0; t < std::max(1, threads); t++)
      work(t, t * count / std::max(1, threads), (t + 1) * count / std::max(1, threads));
    return;
  }
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back(work, t, t * count / threads, (t + 1) * count / threads);
  for (auto &th : pool)
    th.join();
}
