#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

using u64 = uint64_t;

[[noreturn]] void fail(const std::string &message);
void note(const std::string &message);
double wallSeconds();

// LIBERTY

enum class Kind { Comb, ScanFlop, AsyncFlop, LatchLow, LatchHigh, Icg, TieHi, TieLo, Macro, Physical };

// Expression node. Binary operators only, so a node has at most two children.
struct ExprNode {
  char op;  // v variable, 0, 1, !, &, |, ^
  int a = -1, b = -1, var = -1;
};

struct Expr {
  std::vector<ExprNode> nodes;
  int root = -1;
};

struct LibPin {
  std::string name;
  bool output = false;
  std::string function;
};

enum class GateType { Buf, Inv, And, Nand, Or, Nor, Xor, Xnor, Other };

struct LibOutput {
  int pin;                 // index into pins
  std::vector<int> inputs; // pin indices in expression variable order
  Expr expr;
  std::vector<uint8_t> program;
  GateType type = GateType::Other;
  u64 truth = 0;
};

struct LibCell {
  std::string name;
  Kind kind = Kind::Physical;
  std::vector<LibPin> pins;
  std::map<std::string, int> pinIndex;
  std::vector<LibOutput> outputs;
  std::string nextState, clockedOn, clear, preset, enable, dataIn;
  bool clockGating = false;
  int pin(const std::string &name) const {
    auto it = pinIndex.find(name);
    return it == pinIndex.end() ? -1 : it->second;
  }
};

struct Library {
  std::vector<LibCell> cells;
  std::unordered_map<std::string, int> index;
  void read(const std::string &path);
  void finish();
  const LibCell *find(const std::string &name) const {
    auto it = index.find(name);
    return it == index.end() ? nullptr : &cells[it->second];
  }
};

bool scanFlopMatches(const LibCell &cell);

// NETLIST

struct Port {
  std::string name;
  bool input;
  int net;
};

struct Pin {
  int cell;
  int libPin;
  int net;
  bool output;
};

struct Cell {
  std::string name;
  int lib;
  std::vector<int> pins; // index per library pin, -1 when unconnected
  int copy = -1;         // partition copy, -1 for the top module
};

struct Netlist {
  std::string top;
  std::vector<std::string> netNames;
  std::vector<int> netConst; // -1, 0 or 1
  std::vector<Cell> cells;
  std::vector<Pin> pins;
  std::vector<Port> ports;
  std::vector<int> driver;             // pin or -1
  std::vector<std::vector<int>> sinks; // pins
  std::vector<int> portOfNet;          // input port index driving the net, or -1
  int copies = 0;
  std::vector<std::string> copyNames;
  void read(const std::vector<std::string> &files, const std::string &topName, const Library &library);
};

// DESIGN MODEL

struct Gate {
  int cell;
  int out;                // net
  std::vector<int> in;    // nets
  std::vector<int> inPin; // pins
  int outPin;
  GateType type;
  const std::vector<uint8_t> *program;
  const Expr *expr;
};

enum class ObsKind { FlopD, FlopSi, FlopSe, IcgEna, IcgSe, Po, AsyncSet, AsyncReset };

struct Obs {
  ObsKind kind;
  int index; // flop, icg or po index
};

struct Flop {
  int cell;
  bool scan;
  int domain = -1; // 0 clk, 1 ring_clk, 2 tck
  int d = -1, si = -1, se = -1, qn = -1, setn = -1, resetn = -1, clock = -1;
  std::vector<int> icgs;
  int chain = -1, position = -1;
  int parity = 0;  // stored state relative to the scan_in pin value
  int fixed = -1;  // held state from the constraints
  uint8_t loadState = 2; // non-scan state after load, 2 for X
};

struct Icg {
  int cell;
  int ena, se;
  std::vector<int> flops;
};

struct Chain {
  std::string scanIn, scanOut;
  int inNet, outNet;
  std::vector<int> flops;     // scan-in to scan-out order
  std::vector<int> invert;    // mark before each cell
  int invertOut = 0;
  int outParity = 0;          // scan_out relative to scan_in
  std::vector<int> pathPins;  // pins on the shift path
};

struct Constraints {
  std::map<std::string, int> hold;      // port held in load and capture
  std::map<std::string, int> load;      // port default during load and unload
  int loadOthers = 0;
  std::map<std::string, int> state;     // register state held
  std::map<std::string, int> change;    // port free after the launch pulse, bit per domain
};

struct Design {
  const Library *lib;
  Netlist nl;
  std::vector<Gate> gates; // topological order
  std::vector<int> netGate;
  std::vector<std::vector<std::pair<int, int>>> fanout; // gate, input position
  std::vector<std::vector<Obs>> obs;
  std::vector<Flop> flops;
  std::vector<int> flopOfCell;
  std::vector<Icg> icgs;
  std::vector<int> icgOfCell;
  std::vector<Chain> chains;
  std::vector<int> pis, pos; // port indices
  std::vector<int> poNet;
  std::vector<int> xSource;  // per net: bit 1 macro, 2 nonscan, 4 undriven, 8 scan_in
  std::vector<uint8_t> clockNet, shiftNet, seNet;
  std::vector<int> macroInputNet; // nets read by macros
  std::vector<int> scanFlops;
  std::vector<int> domainOfPort;
  int clockPort[3] = {-1, -1, -1};
  Constraints constraints;
  std::vector<int> piHold;   // per input port: -1 free, 0/1 held, 2 X (clock and scan_in)
  std::vector<int> piLoad;   // per input port value during load
  std::vector<uint8_t> piChange; // per input port: bit per domain whose launch pulse it may follow
  int bistFlop = -1;         // flop whose D must be 0 in capture
  int maxChain = 0;
  void build(const Library &library);
  void traceChains(const std::string &topChains, const std::string &partChains);
  void readConstraints(const std::string &path);
  void simulateLoad(std::string &report);
  bool changes(int port, int domain) const { return domain >= 0 && (piChange[port] >> domain & 1); }
  bool anyChange(int domain) const;
  bool reachesAsyncPin(int net) const;
};

// FAULTS

enum Cls : uint8_t { UD, DS, DC, DT, DM, RE, TI, BL, PD };
extern const char *clsName[];

struct FaultSet {
  // uncollapsed per pin and value, index = pin * 2 + value
  std::vector<int> rep;           // representative fault index
  std::vector<int> reps;          // list of representatives
  std::vector<uint8_t> used;      // pin is a fault site
  void collapse(const Design &design, bool transition);
};

struct Result {
  std::vector<uint8_t> cls;     // per uncollapsed fault
  std::vector<int8_t> set;
  std::vector<int> pattern;
};

// SIMULATION

struct Frame {
  std::vector<u64> one, zero; // per net
};

struct Block {
  int count = 0;                           // patterns used
  std::vector<u64> stateOne, stateZero;    // per flop, load state
  std::vector<u64> piOne, piZero;          // per input port
  std::vector<u64> pi2One, pi2Zero;        // per input port after the launch pulse, empty when held
  Frame f1, f2;
  std::vector<u64> state2One, state2Zero;  // per flop after the launch pulse
  std::vector<u64> nextOne, nextZero;      // per flop after the last pulse
  std::vector<u64> enOne, enZero;          // per icg in the observed frame
  u64 valid = 0;
};

struct Simulator {
  const Design &d;
  Simulator(const Design &design) : d(design) {}
  void evalFrame(Frame &frame, const std::vector<u64> &stateOne, const std::vector<u64> &stateZero,
                 const std::vector<u64> &piOne, const std::vector<u64> &piZero) const;
  void capture(const Frame &frame, int domain, const std::vector<u64> &stateOne, const std::vector<u64> &stateZero,
               std::vector<u64> &nextOne, std::vector<u64> &nextZero, std::vector<u64> *enOne,
               std::vector<u64> *enZero) const;
  void run(Block &block, int domain, bool transition) const;
};

struct FaultSimScratch {
  std::vector<u64> one, zero;
  std::vector<uint32_t> stamp, queued, touched;
  std::vector<int> heap, touchedFlops, touchedIcgs, touchedPos;
  uint32_t epoch = 0;
  void init(size_t nets, size_t gates, size_t flops, size_t icgs, size_t pos);
};

// returns detection mask, pd mask through pointer
u64 simulateFault(const Design &design, const Block &block, int domain, bool transition, int pin, int value,
                  FaultSimScratch &scratch, u64 *possible);

// SAT

struct Cube {
  std::vector<int8_t> state; // per flop -1 free
  std::vector<int8_t> pi;    // per input port
  std::vector<int8_t> pi2;   // per input port after the launch pulse
  void clear(size_t flops, size_t ports);
};

enum class SatResult { Test, Untestable, Abort, Conflict };

struct SatEngine;
SatEngine *makeSatEngine(const Design &design);
void freeSat(SatEngine *engine);
SatResult satGenerate(SatEngine &engine, int pin, int value, int domain, bool transition, bool freeMode,
                      Cube &cube, bool useCube, long conflicts, bool threeValued = false);

std::string joinPath(const std::string &a, const std::string &b);
u64 evalGate(const Gate &gate, const u64 *inOne, const u64 *inZero, u64 &outZero);
