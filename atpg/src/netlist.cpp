#include "atpg.h"

#include <algorithm>
#include <fstream>
#include <functional>
#include <sstream>

namespace {

// VERILOG LEXER

struct Token {
  std::string text;
  char kind; // i identifier, n number or constant, p punctuation
  int line;
};

std::vector<Token> tokenize(const std::string &path) {
  std::ifstream in(path, std::ios::binary);
  if (!in)
    fail("cannot open " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  std::string s = buffer.str();
  std::vector<Token> tokens;
  tokens.reserve(s.size() / 6);
  size_t p = 0;
  int line = 1;
  while (p < s.size()) {
    char c = s[p];
    if (c == '\n') {
      line++;
      p++;
      continue;
    }
    if (c == ' ' || c == '\t' || c == '\r') {
      p++;
      continue;
    }
    if (c == '/' && p + 1 < s.size() && s[p + 1] == '/') {
      while (p < s.size() && s[p] != '\n')
        p++;
      continue;
    }
    if (c == '/' && p + 1 < s.size() && s[p + 1] == '*') {
      size_t e = s.find("*/", p + 2);
      if (e == std::string::npos)
        fail(path + ": open comment");
      line += (int)std::count(s.begin() + p, s.begin() + e, '\n');
      p = e + 2;
      continue;
    }
    if (c == '(' && p + 1 < s.size() && s[p + 1] == '*') {
      size_t e = s.find("*)", p + 2);
      if (e == std::string::npos)
        fail(path + ": open attribute");
      p = e + 2;
      continue;
    }
    if (c == '\\') {
      size_t start = ++p;
      while (p < s.size() && !isspace((unsigned char)s[p]))
        p++;
      tokens.push_back({s.substr(start, p - start), 'i', line});
      continue;
    }
    if (isalpha((unsigned char)c) || c == '_' || c == '$') {
      size_t start = p;
      while (p < s.size() && (isalnum((unsigned char)s[p]) || s[p] == '_' || s[p] == '$'))
        p++;
      tokens.push_back({s.substr(start, p - start), 'i', line});
      continue;
    }
    if (isdigit((unsigned char)c) || c == '\'') {
      size_t start = p;
      while (p < s.size() && (isalnum((unsigned char)s[p]) || s[p] == '\'' || s[p] == '_'))
        p++;
      tokens.push_back({s.substr(start, p - start), 'n', line});
      continue;
    }
    if (std::string("()[]{}:;,.=").find(c) != std::string::npos) {
      tokens.push_back({std::string(1, c), 'p', line});
      p++;
      continue;
    }
    fail(path + ":" + std::to_string(line) + ": unparsed character '" + std::string(1, c) + "'");
  }
  return tokens;
}

// MODULES

struct Range {
  int msb = 0, lsb = 0;
  bool bus = false;
};

struct Instance {
  std::string type, name;
  std::vector<std::pair<std::string, std::vector<std::string>>> conns;
};

struct Module {
  std::string name;
  std::vector<std::string> portOrder;
  std::map<std::string, char> portDir;
  std::map<std::string, Range> ranges;
  std::vector<Instance> instances;
  std::vector<std::pair<std::string, std::string>> assigns;
  std::vector<std::string> portBits(const std::string &port) const {
    std::vector<std::string> bits;
    auto it = ranges.find(port);
    if (it == ranges.end() || !it->second.bus)
      bits.push_back(port);
    else {
      const Range &r = it->second;
      int step = r.msb >= r.lsb ? -1 : 1;
      for (int i = r.msb;; i += step) {
        bits.push_back(port + "[" + std::to_string(i) + "]");
        if (i == r.lsb)
          break;
      }
    }
    return bits;
  }
};

struct Parser {
  std::vector<Token> t;
  size_t p = 0;
  std::string path;

  [[noreturn]] void error(const std::string &what) {
    int line = p < t.size() ? t[p].line : (t.empty() ? 0 : t.back().line);
    fail(path + ":" + std::to_string(line) + ": " + what);
  }
  const Token &peek() {
    if (p >= t.size())
      error("unexpected end of file");
    return t[p];
  }
  std::string take() { return t[p >= t.size() ? (error("unexpected end of file"), 0) : p++].text; }
  void expect(const std::string &s) {
    if (take() != s)
      error("expected '" + s + "'");
  }
  bool accept(const std::string &s) {
    if (p < t.size() && t[p].text == s && t[p].kind == 'p') {
      p++;
      return true;
    }
    return false;
  }
  int number() {
    const Token &k = peek();
    if (k.kind != 'n')
      error("expected a number");
    p++;
    return std::stoi(k.text);
  }

  static std::vector<std::string> constantBits(const std::string &text) {
    size_t q = text.find('\'');
    if (q == std::string::npos)
      return {};
    int width = q == 0 ? 32 : std::stoi(text.substr(0, q));
    char base = (char)tolower(text[q + 1]);
    std::string digits = text.substr(q + 2);
    std::vector<int> bits; // lsb first
    for (auto it = digits.rbegin(); it != digits.rend(); ++it) {
      char c = (char)tolower(*it);
      if (c == '_')
        continue;
      int v, n = base == 'b' ? 1 : base == 'h' ? 4 : base == 'o' ? 3 : 0;
      if (n == 0)
        return {};
      if (c >= '0' && c <= '9')
        v = c - '0';
      else if (c >= 'a' && c <= 'f')
        v = c - 'a' + 10;
      else
        return {};
      for (int i = 0; i < n; i++)
        bits.push_back((v >> i) & 1);
    }
    std::vector<std::string> out;
    for (int i = width - 1; i >= 0; i--)
      out.push_back(i < (int)bits.size() && bits[i] ? "1'b1" : "1'b0");
    return out;
  }

  // net expression to bit names, msb first
  std::vector<std::string> expression(const Module &m) {
    std::vector<std::string> bits;
    if (accept("{")) {
      while (true) {
        auto part = expression(m);
        bits.insert(bits.end(), part.begin(), part.end());
        if (accept("}"))
          break;
        expect(",");
      }
      return bits;
    }
    const Token &k = peek();
    if (k.kind == 'n') {
      p++;
      bits = constantBits(k.text);
      if (bits.empty())
        error("unparsed constant " + k.text);
      return bits;
    }
    if (k.kind != 'i')
      error("unparsed net expression");
    std::string name = take();
    if (accept("[")) {
      int a = number();
      if (accept(":")) {
        int b = number();
        expect("]");
        int step = a >= b ? -1 : 1;
        for (int i = a;; i += step) {
          bits.push_back(name + "[" + std::to_string(i) + "]");
          if (i == b)
            break;
        }
      } else {
        expect("]");
        bits.push_back(name + "[" + std::to_string(a) + "]");
      }
      return bits;
    }
    return m.portBits(name);
  }

  void declaration(Module &m, char dir) {
    Range r;
    if (accept("[")) {
      r.msb = number();
      expect(":");
      r.lsb = number();
      expect("]");
      r.bus = true;
    }
    while (true) {
      std::string name = take();
      m.ranges[name] = r;
      if (dir != 'w')
        m.portDir[name] = dir;
      if (accept(";"))
        break;
      expect(",");
    }
  }

  void module(std::map<std::string, Module> &modules) {
    Module m;
    m.name = take();
    if (accept("(")) {
      if (!accept(")")) {
        while (true) {
          m.portOrder.push_back(take());
          if (accept(")"))
            break;
          expect(",");
        }
      }
    }
    expect(";");
    while (true) {
      const Token &k = peek();
      if (k.text == "endmodule") {
        p++;
        break;
      }
      if (k.text == "input" || k.text == "output" || k.text == "inout") {
        p++;
        declaration(m, k.text[0]);
      } else if (k.text == "wire") {
        p++;
        declaration(m, 'w');
      } else if (k.text == "assign") {
        p++;
        auto lhs = expression(m);
        expect("=");
        auto rhs = expression(m);
        expect(";");
        if (lhs.size() != rhs.size())
          error("assign width mismatch");
        for (size_t i = 0; i < lhs.size(); i++)
          m.assigns.push_back({lhs[i], rhs[i]});
      } else if (k.kind == 'i') {
        Instance inst;
        inst.type = take();
        inst.name = take();
        expect("(");
        if (!accept(")")) {
          while (true) {
            expect(".");
            std::string pin = take();
            expect("(");
            std::vector<std::string> bits;
            if (!accept(")")) {
              bits = expression(m);
              expect(")");
            }
            inst.conns.push_back({pin, bits});
            if (accept(")"))
              break;
            expect(",");
          }
        }
        expect(";");
        m.instances.push_back(std::move(inst));
      } else
        error("unparsed statement at '" + k.text + "'");
    }
    modules[m.name] = std::move(m);
  }

  void file(std::map<std::string, Module> &modules) {
    while (p < t.size()) {
      std::string k = take();
      if (k != "module")
        error("unparsed text '" + k + "' outside a module");
      module(modules);
    }
  }
};

struct Flattener {
  Netlist &nl;
  const Library &lib;
  const std::map<std::string, Module> &modules;
  std::unordered_map<std::string, int> netId;
  std::vector<int> parent;
  std::vector<std::pair<int, int>> aliases;
  std::vector<std::tuple<int, int, int>> rawPins; // cell, lib pin, raw net

  int net(const std::string &name) {
    auto it = netId.find(name);
    if (it != netId.end())
      return it->second;
    int id = (int)nl.netNames.size();
    nl.netNames.push_back(name);
    netId[name] = id;
    return id;
  }

  int local(const std::string &bit, const std::string &prefix, const std::map<std::string, int> &portMap) {
    if (bit == "1'b0")
      return net("1'b0");
    if (bit == "1'b1")
      return net("1'b1");
    auto it = portMap.find(bit);
    if (it != portMap.end())
      return it->second;
    return net(prefix + bit);
  }

  void flatten(const Module &m, const std::string &prefix, const std::map<std::string, int> &portMap, int copy) {
    for (auto &a : m.assigns)
      aliases.push_back({local(a.first, prefix, portMap), local(a.second, prefix, portMap)});
    for (const Instance &inst : m.instances) {
      auto sub = modules.find(inst.type);
      if (sub != modules.end()) {
        std::map<std::string, int> subMap;
        for (auto &c : inst.conns) {
          auto bits = sub->second.portBits(c.first);
          if (!sub->second.portDir.count(c.first))
            fail(inst.name + ": module " + inst.type + " has no port " + c.first);
          if (bits.size() != c.second.size())
            fail(inst.name + ": width mismatch on " + c.first);
          for (size_t i = 0; i < bits.size(); i++)
            subMap[bits[i]] = local(c.second[i], prefix, portMap);
        }
        int subCopy = copy;
        if (prefix.empty()) {
          subCopy = nl.copies++;
          nl.copyNames.push_back(inst.name);
        }
        flatten(sub->second, prefix + inst.name + "/", subMap, subCopy);
        continue;
      }
      const LibCell *lc = lib.find(inst.type);
      bool physical = inst.type.rfind("FILLER", 0) == 0 || inst.type.rfind("TAPCELL", 0) == 0 ||
                      inst.type.rfind("DECAP", 0) == 0;
      if (!lc && physical && inst.conns.empty())
        continue;
      if (!lc)
        fail("unknown cell " + inst.type + " (instance " + prefix + inst.name + ")");
      if (lc->kind == Kind::Physical && lc->pins.empty() == false && !inst.conns.empty())
        fail("cell " + inst.type + " has no model (instance " + prefix + inst.name + ")");
      if (lc->kind == Kind::Physical)
        continue;
      Cell cell;
      cell.name = prefix + inst.name;
      cell.lib = (int)(lc - &lib.cells[0]);
      cell.copy = copy;
      int ci = (int)nl.cells.size();
      nl.cells.push_back(cell);
      for (auto &c : inst.conns) {
        if (c.second.empty())
          continue;
        if (lc->kind == Kind::Macro) {
          int k = lc->pin(c.first);
          if (k < 0)
            fail("macro " + inst.type + " has no pin " + c.first);
          for (auto &bit : c.second)
            rawPins.push_back({ci, k, local(bit, prefix, portMap)});
          continue;
        }
        int k = lc->pin(c.first);
        if (k < 0)
          fail("cell " + inst.type + " has no pin " + c.first);
        if (c.second.size() != 1)
          fail(cell.name + ": bus on pin " + c.first);
        rawPins.push_back({ci, k, local(c.second[0], prefix, portMap)});
      }
    }
  }

  int find(int x) {
    while (parent[x] != x)
      x = parent[x] = parent[parent[x]];
    return x;
  }
};

} // namespace

void Netlist::read(const std::vector<std::string> &files, const std::string &topName, const Library &library) {
  std::map<std::string, Module> modules;
  for (const std::string &f : files) {
    Parser parser;
    parser.path = f;
    parser.t = tokenize(f);
    parser.file(modules);
  }
  auto it = modules.find(topName);
  if (it == modules.end())
    fail("top module " + topName + " not found");
  top = topName;
  const Module &m = it->second;
  Flattener fl{*this, library, modules, {}, {}, {}, {}};
  fl.net("1'b0");
  fl.net("1'b1");
  std::map<std::string, int> portMap;
  std::vector<std::pair<std::string, char>> portBits;
  for (const std::string &port : m.portOrder) {
    auto dir = m.portDir.find(port);
    if (dir == m.portDir.end())
      fail("port " + port + " has no direction");
    auto bits = m.portBits(port);
    std::reverse(bits.begin(), bits.end()); // index 0 first
    for (auto &b : bits) {
      portMap[b] = fl.net(b);
      portBits.push_back({b, dir->second});
    }
  }
  fl.flatten(m, "", portMap, -1);

  // ALIASES
  fl.parent.resize(netNames.size());
  for (size_t i = 0; i < fl.parent.size(); i++)
    fl.parent[i] = (int)i;
  std::vector<int> isPort(netNames.size(), 0);
  for (auto &pb : portBits)
    isPort[portMap[pb.first]] = 1;
  isPort[0] = isPort[1] = 2;
  for (auto &a : fl.aliases) {
    int x = fl.find(a.first), y = fl.find(a.second);
    if (x == y)
      continue;
    if (isPort[x] == 2 && isPort[y] == 2)
      fail("assign joins constants");
    if (isPort[y] > isPort[x])
      std::swap(x, y);
    if (isPort[x] == 1 && isPort[y] == 1) {
      // port to port feedthrough keeps both names, the output is driven by the input
      fl.parent[y] = x;
      continue;
    }
    fl.parent[y] = x;
  }
  std::vector<int> remap(netNames.size(), -1);
  std::vector<std::string> names;
  for (size_t i = 0; i < netNames.size(); i++) {
    int r = fl.find((int)i);
    if (remap[r] < 0) {
      remap[r] = (int)names.size();
      names.push_back(netNames[r]);
    }
    remap[i] = remap[r];
  }
  netNames = names;
  netConst.assign(netNames.size(), -1);
  netConst[remap[0]] = 0;
  netConst[remap[1]] = 1;

  // PORTS AND PINS
  driver.assign(netNames.size(), -1);
  sinks.assign(netNames.size(), {});
  portOfNet.assign(netNames.size(), -1);
  for (auto &pb : portBits) {
    Port port{pb.first, pb.second == 'i', remap[portMap[pb.first]]};
    if (pb.second == 'i') {
      if (portOfNet[port.net] >= 0)
        fail("two inputs on one net: " + pb.first);
      portOfNet[port.net] = (int)ports.size();
    }
    if (pb.second != 'i' && pb.second != 'o')
      fail("inout port " + pb.first + " is not supported");
    ports.push_back(port);
  }
  for (auto &c : cells)
    c.pins.assign(library.cells[c.lib].pins.size(), -1);
  for (auto &rp : fl.rawPins) {
    int ci = std::get<0>(rp), k = std::get<1>(rp), n = remap[std::get<2>(rp)];
    const LibCell &lc = library.cells[cells[ci].lib];
    Pin pin{ci, k, n, lc.pins[k].output};
    int pi = (int)pins.size();
    pins.push_back(pin);
    if (lc.kind != Kind::Macro)
      cells[ci].pins[k] = pi;
    if (pin.output) {
      if (driver[n] >= 0 || portOfNet[n] >= 0 || netConst[n] >= 0)
        fail("net " + netNames[n] + " has two drivers");
      driver[n] = pi;
    } else
      sinks[n].push_back(pi);
  }
}
