#include "atpg.h"

#include <algorithm>
#include <fstream>
#include <functional>
#include <queue>
#include <set>
#include <sstream>

// ICG GCLK = CLK & (ENA | SE), inputs in pin order CLK, ENA, SE
static const std::vector<uint8_t> icgProgram = {0, 1, 2, 18, 17};
static Expr makeIcgExpr() {
  Expr e;
  e.nodes = {{'v', -1, -1, 0}, {'v', -1, -1, 1}, {'v', -1, -1, 2}, {'|', 1, 2, -1}, {'&', 0, 3, -1}};
  e.root = 4;
  return e;
}
static const Expr icgExpr = makeIcgExpr();

static std::string trim(const std::string &s) {
  size_t a = s.find_first_not_of(" \t\r\n");
  if (a == std::string::npos)
    return "";
  size_t b = s.find_last_not_of(" \t\r\n");
  return s.substr(a, b - a + 1);
}

void Design::build(const Library &library) {
  lib = &library;
  size_t nNets = nl.netNames.size();
  netGate.assign(nNets, -1);
  flopOfCell.assign(nl.cells.size(), -1);
  icgOfCell.assign(nl.cells.size(), -1);
  xSource.assign(nNets, 0);
  std::vector<Gate> raw;

  // CELLS
  for (int ci = 0; ci < (int)nl.cells.size(); ci++) {
    const Cell &cell = nl.cells[ci];
    const LibCell &lc = library.cells[cell.lib];
    auto pinNet = [&](const char *name) {
      int k = lc.pin(name);
      if (k < 0)
        fail("cell " + lc.name + " has no pin " + name);
      int p = cell.pins[k];
      return p < 0 ? -1 : nl.pins[p].net;
    };
    auto pinOf = [&](const char *name) {
      int k = lc.pin(name);
      return k < 0 ? -1 : cell.pins[k];
    };
    switch (lc.kind) {
    case Kind::Comb:
      for (const LibOutput &out : lc.outputs) {
        int op = cell.pins[out.pin];
        if (op < 0)
          continue;
        Gate g;
        g.cell = ci;
        g.outPin = op;
        g.out = nl.pins[op].net;
        for (int k : out.inputs) {
          int ip = cell.pins[k];
          if (ip < 0)
            fail("unconnected input " + cell.name + "/" + lc.pins[k].name);
          g.in.push_back(nl.pins[ip].net);
          g.inPin.push_back(ip);
        }
        g.type = out.type;
        g.program = &out.program;
        g.expr = &out.expr;
        raw.push_back(g);
      }
      break;
    case Kind::LatchHigh:
      // closed while the clocks are low in capture, so its output keeps an unknown shift value
      if (cell.pins[lc.pin("Q")] >= 0)
        xSource[nl.pins[cell.pins[lc.pin("Q")]].net] |= 4;
      break;
    case Kind::LatchLow: {
      Gate g;
      g.cell = ci;
      g.outPin = pinOf("Q");
      if (g.outPin < 0)
        break;
      g.out = nl.pins[g.outPin].net;
      int d = pinOf("D");
      if (d < 0)
        fail("unconnected latch input " + cell.name);
      g.in = {nl.pins[d].net};
      g.inPin = {d};
      g.type = GateType::Buf;
      g.program = nullptr;
      g.expr = nullptr;
      raw.push_back(g);
      break;
    }
    case Kind::Icg: {
      Icg icg;
      icg.cell = ci;
      icg.ena = pinNet("ENA");
      icg.se = pinNet("SE");
      if (icg.ena < 0 || icg.se < 0)
        fail("unconnected clock gate " + cell.name);
      icgOfCell[ci] = (int)icgs.size();
      icgs.push_back(icg);
      Gate g;
      g.cell = ci;
      g.outPin = pinOf("GCLK");
      if (g.outPin < 0)
        break;
      g.out = nl.pins[g.outPin].net;
      for (const char *n : {"CLK", "ENA", "SE"}) {
        int p = pinOf(n);
        g.in.push_back(nl.pins[p].net);
        g.inPin.push_back(p);
      }
      g.type = GateType::Other;
      g.program = &icgProgram;
      g.expr = &icgExpr;
      raw.push_back(g);
      break;
    }
    case Kind::TieHi:
    case Kind::TieLo: {
      int p = pinOf(lc.kind == Kind::TieHi ? "H" : "L");
      if (p >= 0)
        nl.netConst[nl.pins[p].net] = lc.kind == Kind::TieHi ? 1 : 0;
      break;
    }
    case Kind::ScanFlop:
    case Kind::AsyncFlop: {
      Flop f;
      f.cell = ci;
      f.scan = lc.kind == Kind::ScanFlop;
      if (lc.pin("QN") < 0 || lc.pin("Q") >= 0)
        fail("flop " + lc.name + " without a single QN output is not supported");
      f.qn = pinNet("QN");
      f.d = pinNet("D");
      f.clock = pinNet("CLK");
      if (f.scan) {
        if (!scanFlopMatches(lc))
          fail("scan flop " + lc.name + " does not store SE ? SI : D on the rising CLK edge");
        f.si = pinNet("SI");
        f.se = pinNet("SE");
      } else {
        f.setn = pinNet("SETN");
        f.resetn = pinNet("RESETN");
        if (lc.clear != "!SETN" || lc.preset != "!RESETN" || lc.nextState != "!D")
          fail("unexpected asynchronous flop model " + lc.name);
      }
      if (f.d < 0 || f.clock < 0 || (f.scan && (f.si < 0 || f.se < 0)))
        fail("unconnected flop input on " + cell.name);
      flopOfCell[ci] = (int)flops.size();
      flops.push_back(f);
      if (f.qn >= 0)
        xSource[f.qn] |= f.scan ? 0 : 2;
      break;
    }
    case Kind::Macro:
      break;
    case Kind::Physical:
      break;
    }
  }
  for (const Pin &p : nl.pins) {
    const LibCell &lc = library.cells[nl.cells[p.cell].lib];
    if (lc.kind != Kind::Macro)
      continue;
    if (p.output)
      xSource[p.net] |= 1;
    else
      macroInputNet.push_back(p.net);
  }
  std::sort(macroInputNet.begin(), macroInputNet.end());
  macroInputNet.erase(std::unique(macroInputNet.begin(), macroInputNet.end()), macroInputNet.end());

  // LEVELIZE
  std::vector<int> rawOfNet(nNets, -1);
  for (int g = 0; g < (int)raw.size(); g++)
    rawOfNet[raw[g].out] = g;
  std::vector<int> pending(raw.size(), 0);
  std::vector<std::vector<int>> readers(nNets);
  for (int g = 0; g < (int)raw.size(); g++)
    for (int n : raw[g].in)
      if (rawOfNet[n] >= 0) {
        pending[g]++;
        readers[n].push_back(g);
      }
  std::vector<int> order;
  std::vector<int> ready;
  for (int g = 0; g < (int)raw.size(); g++)
    if (!pending[g])
      ready.push_back(g);
  for (size_t i = 0; i < ready.size(); i++) {
    int g = ready[i];
    order.push_back(g);
    for (int r : readers[raw[g].out])
      if (--pending[r] == 0)
        ready.push_back(r);
  }
  if (order.size() != raw.size()) {
    for (int g = 0; g < (int)raw.size(); g++)
      if (pending[g])
        fail("combinational loop through " + nl.cells[raw[g].cell].name);
  }
  for (int g : order)
    gates.push_back(raw[g]);
  for (int g = 0; g < (int)gates.size(); g++)
    netGate[gates[g].out] = g;
  fanout.assign(nNets, {});
  for (int g = 0; g < (int)gates.size(); g++)
    for (int k = 0; k < (int)gates[g].in.size(); k++)
      fanout[gates[g].in[k]].push_back({g, k});

  // PORTS
  for (int i = 0; i < (int)nl.ports.size(); i++) {
    if (nl.ports[i].input)
      pis.push_back(i);
    else {
      poNet.push_back(nl.ports[i].net);
      pos.push_back(i);
    }
  }
  for (int i = 0; i < (int)nl.ports.size(); i++) {
    const std::string &n = nl.ports[i].name;
    if (n == "clk")
      clockPort[0] = i;
    else if (n == "ring_clk")
      clockPort[1] = i;
    else if (n == "tck")
      clockPort[2] = i;
    if (nl.ports[i].input && n.rfind("scan_in[", 0) == 0)
      xSource[nl.ports[i].net] |= 8;
  }
  for (size_t n = 0; n < nNets; n++)
    if (netGate[n] < 0 && nl.driver[n] < 0 && nl.portOfNet[n] < 0 && nl.netConst[n] < 0 && !nl.sinks[n].empty())
      xSource[n] |= 4;

  // X REACH
  for (const Gate &g : gates) {
    int x = 0;
    for (int n : g.in)
      x |= xSource[n];
    xSource[g.out] |= x;
  }

  // CLOCKS
  clockNet.assign(nNets, 0);
  auto traceClock = [&](int net, std::vector<int> &icgList, const std::string &who, bool allowInvert) {
    int parity = 0;
    for (int guard = 0; guard < 10000; guard++) {
      clockNet[net] = 1;
      int port = nl.portOfNet[net];
      if (port >= 0) {
        for (int k = 0; k < 3; k++)
          if (clockPort[k] == port) {
            if (parity && !allowInvert)
              fail("inverted clock at " + who);
            return k;
          }
        fail("clock of " + who + " comes from port " + nl.ports[port].name);
      }
      int gi = netGate[net];
      if (gi < 0)
        fail("clock of " + who + " is not driven through buffers, inverters or clock gates");
      const Gate &g = gates[gi];
      int icg = icgOfCell[g.cell];
      if (icg >= 0) {
        icgList.push_back(icg);
        net = g.in[0];
      } else if (g.type == GateType::Buf)
        net = g.in[0];
      else if (g.type == GateType::Inv) {
        parity ^= 1;
        net = g.in[0];
      } else
        fail("clock of " + who + " passes through " + nl.cells[g.cell].name);
    }
    fail("clock trace does not end at " + who);
  };
  for (int f = 0; f < (int)flops.size(); f++) {
    Flop &fl = flops[f];
    // the TAP clocks some cells on the falling edge of tck, which is never pulsed in scan
    fl.domain = traceClock(fl.clock, fl.icgs, nl.cells[fl.cell].name, !fl.scan);
    if (!fl.scan && fl.domain != 2) {
      std::vector<int> list;
      traceClock(fl.clock, list, nl.cells[fl.cell].name, false);
    }
    for (int icg : fl.icgs)
      icgs[icg].flops.push_back(f);
    if (fl.scan)
      scanFlops.push_back(f);
  }
  for (int ci = 0; ci < (int)nl.cells.size(); ci++) {
    Kind k = library.cells[nl.cells[ci].lib].kind;
    if (k != Kind::LatchLow && k != Kind::LatchHigh)
      continue;
    int p = nl.cells[ci].pins[library.cells[nl.cells[ci].lib].pin("CLK")];
    if (p < 0)
      fail("latch without clock " + nl.cells[ci].name);
    std::vector<int> list;
    traceClock(nl.pins[p].net, list, nl.cells[ci].name, false);
  }
  for (const Icg &icg : icgs) {
    std::vector<int> list;
    int p = nl.cells[icg.cell].pins[library.cells[nl.cells[icg.cell].lib].pin("CLK")];
    traceClock(nl.pins[p].net, list, nl.cells[icg.cell].name, false);
  }

  // OBSERVATION POINTS
  obs.assign(nNets, {});
  for (int f = 0; f < (int)flops.size(); f++) {
    const Flop &fl = flops[f];
    if (fl.scan) {
      obs[fl.d].push_back({ObsKind::FlopD, f});
      obs[fl.si].push_back({ObsKind::FlopSi, f});
      obs[fl.se].push_back({ObsKind::FlopSe, f});
    } else {
      if (fl.setn >= 0)
        obs[fl.setn].push_back({ObsKind::AsyncSet, f});
      if (fl.resetn >= 0)
        obs[fl.resetn].push_back({ObsKind::AsyncReset, f});
    }
  }
  for (int i = 0; i < (int)icgs.size(); i++) {
    obs[icgs[i].ena].push_back({ObsKind::IcgEna, i});
    obs[icgs[i].se].push_back({ObsKind::IcgSe, i});
  }
  for (int i = 0; i < (int)poNet.size(); i++)
    obs[poNet[i]].push_back({ObsKind::Po, i});
}

// CHAINS

static std::vector<std::vector<std::string>> readRows(const std::string &path) {
  std::ifstream in(path);
  if (!in)
    fail("cannot open " + path);
  std::vector<std::vector<std::string>> rows;
  std::string line;
  bool header = true;
  while (std::getline(in, line)) {
    if (!line.empty() && line.back() == '\r')
      line.pop_back();
    if (line.empty())
      continue;
    if (header) {
      header = false;
      continue;
    }
    std::vector<std::string> cols;
    std::stringstream ss(line);
    std::string c;
    while (std::getline(ss, c, '\t'))
      cols.push_back(c);
    if (cols.size() < 3)
      fail(path + ": short row '" + line + "'");
    rows.push_back(cols);
  }
  return rows;
}

static std::map<int, std::vector<std::string>> orderOf(const std::string &path) {
  std::map<int, std::vector<std::pair<int, std::string>>> raw;
  for (auto &r : readRows(path))
    raw[std::stoi(r[0])].push_back({std::stoi(r[1]), r[2]});
  std::map<int, std::vector<std::string>> out;
  for (auto &c : raw) {
    std::sort(c.second.begin(), c.second.end());
    for (auto &e : c.second)
      out[c.first].push_back(e.second);
  }
  return out;
}

void Design::traceChains(const std::string &topChains, const std::string &partChains) {
  std::map<std::string, int> cellByName;
  for (int ci = 0; ci < (int)nl.cells.size(); ci++)
    cellByName[nl.cells[ci].name] = ci;
  std::map<std::string, int> inPort, outPort;
  for (int i = 0; i < (int)nl.ports.size(); i++) {
    const std::string &n = nl.ports[i].name;
    if (n.rfind("scan_in[", 0) == 0 && nl.ports[i].input)
      inPort[n] = i;
    if (n.rfind("scan_out[", 0) == 0 && !nl.ports[i].input)
      outPort[n] = i;
  }
  shiftNet.assign(nl.netNames.size(), 0);
  int count = (int)outPort.size();
  for (int c = 0; c < count; c++) {
    std::string outName = "scan_out[" + std::to_string(c) + "]";
    std::string inName = "scan_in[" + std::to_string(c) + "]";
    if (!outPort.count(outName) || !inPort.count(inName))
      fail("missing port " + outName + " or " + inName);
    Chain ch;
    ch.scanIn = inName;
    ch.scanOut = outName;
    ch.outNet = nl.ports[outPort[outName]].net;
    ch.inNet = nl.ports[inPort[inName]].net;
    int net = ch.outNet;
    int inverters = 0;
    std::vector<int> flopsBack, invBack;
    int invOut = -1;
    for (int guard = 0;; guard++) {
      if (guard > 1000000)
        fail("chain " + std::to_string(c) + " does not end");
      shiftNet[net] = 1;
      if (net == ch.inNet)
        break;
      if (nl.portOfNet[net] >= 0)
        fail("chain " + std::to_string(c) + " reaches port " + nl.ports[nl.portOfNet[net]].name);
      int dp = nl.driver[net];
      if (dp < 0)
        fail("chain " + std::to_string(c) + " reaches an undriven net " + nl.netNames[net]);
      ch.pathPins.push_back(dp);
      int ci = nl.pins[dp].cell;
      const LibCell &lc = lib->cells[nl.cells[ci].lib];
      int next = -1, sinkPin = -1;
      if (lc.kind == Kind::ScanFlop) {
        if (lc.pins[nl.pins[dp].libPin].name != "QN")
          fail("chain passes through a flop output other than QN");
        if (invOut < 0)
          invOut = inverters;
        else
          invBack.push_back(inverters);
        flopsBack.push_back(flopOfCell[ci]);
        inverters = 0;
        sinkPin = nl.cells[ci].pins[lc.pin("SI")];
      } else if (lc.kind == Kind::LatchLow || lc.kind == Kind::LatchHigh) {
        sinkPin = nl.cells[ci].pins[lc.pin("D")];
      } else if (lc.kind == Kind::Comb && lc.outputs.size() == 1 &&
                 (lc.outputs[0].type == GateType::Buf || lc.outputs[0].type == GateType::Inv)) {
        if (lc.outputs[0].type == GateType::Inv)
          inverters++;
        sinkPin = nl.cells[ci].pins[lc.outputs[0].inputs[0]];
      } else
        fail("chain " + std::to_string(c) + " passes through " + nl.cells[ci].name + " (" + lc.name + ")");
      next = nl.pins[sinkPin].net;
      ch.pathPins.push_back(sinkPin);
      net = next;
    }
    if (flopsBack.empty())
      fail("chain " + std::to_string(c) + " has no cells");
    invBack.push_back(inverters); // between scan_in and the first cell
    std::reverse(flopsBack.begin(), flopsBack.end());
    std::reverse(invBack.begin(), invBack.end());
    ch.flops = flopsBack;
    int parity = 0;
    for (size_t k = 0; k < ch.flops.size(); k++) {
      int mark = k == 0 ? (invBack[k] & 1) : ((1 + invBack[k]) & 1);
      ch.invert.push_back(mark);
      parity ^= mark;
      Flop &f = flops[ch.flops[k]];
      if (f.chain >= 0)
        fail("flop on two chains " + nl.cells[f.cell].name);
      f.chain = c;
      f.position = (int)k;
      f.parity = parity;
    }
    ch.invertOut = (1 + invOut) & 1;
    ch.outParity = parity ^ ch.invertOut;
    maxChain = std::max(maxChain, (int)ch.flops.size());
    chains.push_back(ch);
  }
  for (int f : scanFlops)
    if (flops[f].chain < 0)
      fail("scan flop not on a chain: " + nl.cells[flops[f].cell].name);

  // ORDER FILES
  auto top = orderOf(topChains);
  std::map<int, std::vector<std::string>> part;
  if (!partChains.empty())
    part = orderOf(partChains);
  if ((int)top.size() != count)
    fail("order file has " + std::to_string(top.size()) + " chains, netlist " + std::to_string(count));
  for (int c = 0; c < count; c++) {
    std::vector<std::string> expect;
    for (const std::string &name : top[c]) {
      size_t k = name.find("/scan_in[");
      if (k != std::string::npos && name.back() == ']') {
        int pc = std::stoi(name.substr(k + 9));
        if (!part.count(pc))
          fail("partition chain " + std::to_string(pc) + " missing from the partition order file");
        for (const std::string &n : part[pc])
          expect.push_back(name.substr(0, k) + "/" + n);
        continue;
      }
      auto it = cellByName.find(name);
      if (it == cellByName.end())
        fail("order file names unknown instance " + name);
      Kind kind = lib->cells[nl.cells[it->second].lib].kind;
      if (kind == Kind::LatchLow || kind == Kind::LatchHigh)
        continue;
      expect.push_back(name);
    }
    const Chain &ch = chains[c];
    if (expect.size() != ch.flops.size())
      fail("chain " + std::to_string(c) + ": order file has " + std::to_string(expect.size()) + " cells, trace " +
           std::to_string(ch.flops.size()));
    for (size_t k = 0; k < expect.size(); k++)
      if (expect[k] != nl.cells[flops[ch.flops[k]].cell].name)
        fail("chain " + std::to_string(c) + " position " + std::to_string(k) + ": order file " + expect[k] +
             ", trace " + nl.cells[flops[ch.flops[k]].cell].name);
  }

  // SCAN ENABLE TREE
  seNet.assign(nl.netNames.size(), 0);
  std::vector<int> stack;
  for (int f : scanFlops)
    stack.push_back(flops[f].se);
  for (const Icg &icg : icgs)
    stack.push_back(icg.se);
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    if (seNet[n])
      continue;
    seNet[n] = 1;
    int g = netGate[n];
    if (g >= 0 && (gates[g].type == GateType::Buf || gates[g].type == GateType::Inv))
      stack.push_back(gates[g].in[0]);
  }
}

// CONSTRAINTS

void Design::readConstraints(const std::string &path) {
  std::ifstream in(path);
  if (!in)
    fail("cannot open " + path);
  std::string line;
  int number = 0;
  std::map<std::string, int> portByName;
  for (int i = 0; i < (int)nl.ports.size(); i++)
    portByName[nl.ports[i].name] = i;
  std::map<std::string, std::string> changeLine;
  while (std::getline(in, line)) {
    number++;
    std::string where = path + ":" + std::to_string(number);
    size_t hash = line.find('#');
    std::string body = trim(line.substr(0, hash));
    if (body.empty())
      continue;
    if (hash == std::string::npos || trim(line.substr(hash + 1)).empty())
      fail(where + ": every constraint needs a reason after '#'");
    std::stringstream ss(body);
    std::string keyword, object, value, extra;
    ss >> keyword >> object >> value;
    if (ss >> extra)
      fail(where + ": unparsed text '" + extra + "'");
    if (keyword == "change") {
      if (value != "clk" && value != "ring_clk")
        fail(where + ": a changing port names the clock of its transition sets, clk or ring_clk");
      int found = 0;
      for (int i : pis) {
        const std::string &n = nl.ports[i].name;
        if (n != object && n.rfind(object + "[", 0) != 0)
          continue;
        constraints.change[n] |= value == "clk" ? 1 : 2;
        changeLine[n] = where;
        found++;
      }
      if (!found)
        fail(where + ": no input port or bus " + object);
      continue;
    }
    if (value != "0" && value != "1")
      fail(where + ": value must be 0 or 1");
    int v = value[0] - '0';
    if (keyword == "hold" || keyword == "load") {
      if (object == "*" && keyword == "load") {
        constraints.loadOthers = v;
        continue;
      }
      if (!portByName.count(object) || !nl.ports[portByName[object]].input)
        fail(where + ": no input port " + object);
      (keyword == "hold" ? constraints.hold : constraints.load)[object] = v;
    } else if (keyword == "state") {
      bool found = false;
      for (int f = 0; f < (int)flops.size(); f++)
        if (nl.cells[flops[f].cell].name == object) {
          if (!flops[f].scan)
            fail(where + ": " + object + " is not a scan flop");
          flops[f].fixed = v;
          constraints.state[object] = v;
          if (v == 0)
            bistFlop = f;
          else
            fail(where + ": only a state of 0 is supported");
          found = true;
        }
      if (!found)
        fail(where + ": no register " + object);
    } else
      fail(where + ": unknown keyword " + keyword);
  }
  piHold.assign(nl.ports.size(), -1);
  piLoad.assign(nl.ports.size(), -1);
  for (int i : pis) {
    const std::string &n = nl.ports[i].name;
    bool clock = i == clockPort[0] || i == clockPort[1] || i == clockPort[2];
    if (clock)
      piHold[i] = 0;
    else if (n.rfind("scan_in[", 0) == 0)
      piHold[i] = 2;
    else if (constraints.hold.count(n))
      piHold[i] = constraints.hold[n];
    if (clock)
      piLoad[i] = 0;
    else if (n.rfind("scan_in[", 0) == 0)
      piLoad[i] = 2;
    else if (constraints.load.count(n))
      piLoad[i] = constraints.load[n];
    else if (constraints.hold.count(n))
      piLoad[i] = constraints.hold[n];
    else
      piLoad[i] = constraints.loadOthers;
  }

  // CHANGING PORTS
  // Only data inputs may change between the pulses. A port that reaches an asynchronous pin is a reset
  // whatever its name, and would clear registers between the launch and the capture edge.
  piChange.assign(nl.ports.size(), 0);
  for (auto &entry : constraints.change) {
    int i = portByName[entry.first];
    const std::string &n = entry.first, &where = changeLine[n];
    bool clock = i == clockPort[0] || i == clockPort[1] || i == clockPort[2];
    if (clock)
      fail(where + ": " + n + " is a clock and cannot change between the pulses");
    if (piHold[i] == 2)
      fail(where + ": " + n + " is a scan input and cannot change between the pulses");
    if (n == "test_mode" || n == "scan_en" || n == "trst_n")
      fail(where + ": " + n + " sets the test mode and cannot change between the pulses");
    if (n.find("rst_n") != std::string::npos || reachesAsyncPin(nl.ports[i].net))
      fail(where + ": " + n + " is a reset and cannot change between the pulses");
    if (constraints.hold.count(n))
      fail(where + ": " + n + " is held by a hold line and cannot change between the pulses");
    piChange[i] = (uint8_t)entry.second;
  }
}

bool Design::reachesAsyncPin(int net) const {
  std::vector<uint8_t> seen(nl.netNames.size(), 0);
  std::vector<int> stack = {net};
  seen[net] = 1;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    for (const Obs &o : obs[n])
      if (o.kind == ObsKind::AsyncSet || o.kind == ObsKind::AsyncReset)
        return true;
    for (auto &fo : fanout[n]) {
      int out = gates[fo.first].out;
      if (!seen[out]) {
        seen[out] = 1;
        stack.push_back(out);
      }
    }
  }
  return false;
}

bool Design::anyChange(int domain) const {
  for (int i : pis)
    if (changes(i, domain))
      return true;
  return false;
}

// LOAD SIMULATION

void Design::simulateLoad(std::string &report) {
  Simulator sim(*this);
  std::vector<u64> sOne(flops.size(), 0), sZero(flops.size(), 0), piOne(nl.ports.size(), 0),
      piZero(nl.ports.size(), 0);
  for (int i : pis) {
    if (piLoad[i] == 1)
      piOne[i] = ~0ull;
    else if (piLoad[i] == 0)
      piZero[i] = ~0ull;
  }
  Frame frame;
  int cycles = 0;
  bool fixedPoint = false;
  for (; cycles < 64; cycles++) {
    sim.evalFrame(frame, sOne, sZero, piOne, piZero);
    std::vector<u64> nOne(sOne), nZero(sZero);
    for (int f = 0; f < (int)flops.size(); f++) {
      const Flop &fl = flops[f];
      if (fl.scan)
        continue;
      if (fl.domain == 0 || fl.domain == 1) {
        nOne[f] = frame.one[fl.d];
        nZero[f] = frame.zero[fl.d];
      }
    }
    // asynchronous pins after the edge
    Frame after;
    sim.evalFrame(after, nOne, nZero, piOne, piZero);
    for (int f = 0; f < (int)flops.size(); f++) {
      const Flop &fl = flops[f];
      if (fl.scan)
        continue;
      // state from QN as evaluated with the async pins applied
      nOne[f] = after.zero[fl.qn];
      nZero[f] = after.one[fl.qn];
    }
    bool same = true;
    for (int f = 0; f < (int)flops.size(); f++)
      if (!flops[f].scan && (nOne[f] != sOne[f] || nZero[f] != sZero[f]))
        same = false;
    sOne = nOne;
    sZero = nZero;
    if (same && cycles >= 8) {
      fixedPoint = true;
      break;
    }
  }
  if (!fixedPoint)
    fail("load simulation of the non-scan cells does not settle in 64 cycles");
  int known = 0, total = 0;
  for (int f = 0; f < (int)flops.size(); f++) {
    Flop &fl = flops[f];
    if (fl.scan)
      continue;
    total++;
    fl.loadState = (sOne[f] & 1) ? 1 : (sZero[f] & 1) ? 0 : 2;
    if (fl.loadState != 2)
      known++;
  }
  report = "load simulation: fixed point after " + std::to_string(cycles) + " cycles, " + std::to_string(known) +
           " of " + std::to_string(total) + " non-scan cells known";
}
