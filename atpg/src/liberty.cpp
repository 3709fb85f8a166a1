#include "atpg.h"

#include <zlib.h>

#include <cstring>

static std::string readAll(const std::string &path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file)
    fail("cannot open " + path);
  std::string text;
  std::vector<char> buffer(1 << 20);
  int got;
  while ((got = gzread(file, buffer.data(), buffer.size())) > 0)
    text.append(buffer.data(), got);
  if (got < 0)
    fail("read error in " + path);
  gzclose(file);
  return text;
}

// LEXER

namespace {

struct Lexer {
  const std::string &s;
  size_t p = 0;
  std::string path;
  Lexer(const std::string &text, const std::string &name) : s(text), path(name) {}

  void space() {
    while (p < s.size()) {
      char c = s[p];
      if (c == ' ' || c == '\t' || c == '\n' || c == '\r')
        p++;
      else if (c == '\\' && p + 1 < s.size() && (s[p + 1] == '\n' || s[p + 1] == '\r'))
        p += 2;
      else if (c == '/' && p + 1 < s.size() && s[p + 1] == '*') {
        size_t e = s.find("*/", p + 2);
        if (e == std::string::npos)
          fail(path + ": open comment");
        p = e + 2;
      } else if (c == '/' && p + 1 < s.size() && s[p + 1] == '/') {
        while (p < s.size() && s[p] != '\n')
          p++;
      } else
        break;
    }
  }

  // token: word, quoted string (returned without quotes), or single punctuation
  std::string next(bool *quoted = nullptr) {
    space();
    if (quoted)
      *quoted = false;
    if (p >= s.size())
      return "";
    char c = s[p];
    if (c == '"') {
      size_t start = ++p;
      std::string out;
      while (p < s.size() && s[p] != '"') {
        if (s[p] == '\\' && p + 1 < s.size() && (s[p + 1] == '\n' || s[p + 1] == '\r')) {
          p += 2;
          continue;
        }
        out += s[p++];
      }
      (void)start;
      p++;
      if (quoted)
        *quoted = true;
      return out;
    }
    if (strchr("(){}:;,", c)) {
      p++;
      return std::string(1, c);
    }
    size_t start = p;
    while (p < s.size() && !strchr("(){}:;,\" \t\n\r", s[p]))
      p++;
    return s.substr(start, p - start);
  }

  std::string peek() {
    size_t keep = p;
    std::string t = next();
    p = keep;
    return t;
  }

  void skipGroup() {
    int depth = 1;
    while (p < s.size() && depth > 0) {
      char c = s[p];
      if (c == '"') {
        p++;
        while (p < s.size() && s[p] != '"')
          p++;
        p++;
        continue;
      }
      if (c == '/' && p + 1 < s.size() && s[p + 1] == '*') {
        size_t e = s.find("*/", p + 2);
        p = e == std::string::npos ? s.size() : e + 2;
        continue;
      }
      if (c == '{')
        depth++;
      else if (c == '}')
        depth--;
      p++;
    }
  }
};

struct Statement {
  std::string name;
  std::vector<std::string> args;
  std::string value;
  bool group = false;
  bool end = false;
};

Statement readStatement(Lexer &lx) {
  Statement st;
  std::string t = lx.next();
  if (t == "}" || t.empty()) {
    st.end = true;
    return st;
  }
  st.name = t;
  t = lx.next();
  if (t == ":") {
    std::string v;
    while (true) {
      lx.space();
      if (lx.p >= lx.s.size())
        break;
      std::string u = lx.peek();
      if (u == ";" || u == "}")
        break;
      bool q;
      u = lx.next(&q);
      if (!v.empty())
        v += " ";
      v += u;
      // unterminated simple attributes end at the line break
      size_t k = lx.p;
      while (k < lx.s.size() && (lx.s[k] == ' ' || lx.s[k] == '\t'))
        k++;
      if (k < lx.s.size() && (lx.s[k] == '\n' || lx.s[k] == '\r'))
        break;
    }
    if (lx.peek() == ";")
      lx.next();
    st.value = v;
    return st;
  }
  if (t != "(")
    fail(lx.path + ": unexpected token '" + t + "' after " + st.name);
  while (true) {
    t = lx.next();
    if (t == ")")
      break;
    if (t.empty())
      fail(lx.path + ": open argument list");
    if (t != ",")
      st.args.push_back(t);
  }
  t = lx.peek();
  if (t == "{") {
    lx.next();
    st.group = true;
  } else if (t == ";")
    lx.next();
  return st;
}

// FUNCTION PARSER

struct ExprParser {
  const std::string &s;
  size_t p = 0;
  Expr &e;
  std::vector<std::string> &vars;
  ExprParser(const std::string &text, Expr &expr, std::vector<std::string> &names) : s(text), e(expr), vars(names) {}

  int node(char op, int a = -1, int b = -1, int var = -1) {
    e.nodes.push_back({op, a, b, var});
    return (int)e.nodes.size() - 1;
  }
  void ws() {
    while (p < s.size() && (s[p] == ' ' || s[p] == '\t'))
      p++;
  }
  int parseOr() {
    int left = parseXor();
    while (true) {
      ws();
      if (p < s.size() && (s[p] == '|' || s[p] == '+')) {
        p++;
        left = node('|', left, parseXor());
      } else
        return left;
    }
  }
  int parseXor() {
    int left = parseAnd();
    while (true) {
      ws();
      if (p < s.size() && s[p] == '^') {
        p++;
        left = node('^', left, parseAnd());
      } else
        return left;
    }
  }
  int parseAnd() {
    int left = parseUnary();
    while (true) {
      ws();
      if (p < s.size() && (s[p] == '&' || s[p] == '*')) {
        p++;
        left = node('&', left, parseUnary());
      } else if (p < s.size() && (s[p] == '(' || s[p] == '!' || isalnum((unsigned char)s[p]) || s[p] == '_')) {
        left = node('&', left, parseUnary());
      } else
        return left;
    }
  }
  int parseUnary() {
    ws();
    if (p >= s.size())
      fail("bad function '" + s + "'");
    int n;
    if (s[p] == '!') {
      p++;
      n = node('!', parseUnary());
    } else if (s[p] == '(') {
      p++;
      n = parseOr();
      ws();
      if (p >= s.size() || s[p] != ')')
        fail("bad function '" + s + "'");
      p++;
    } else {
      size_t start = p;
      while (p < s.size() && (isalnum((unsigned char)s[p]) || s[p] == '_' || s[p] == '[' || s[p] == ']'))
        p++;
      std::string name = s.substr(start, p - start);
      if (name.empty())
        fail("bad function '" + s + "'");
      if (name == "0" || name == "1")
        n = node(name[0]);
      else {
        int k = -1;
        for (size_t i = 0; i < vars.size(); i++)
          if (vars[i] == name)
            k = (int)i;
        if (k < 0) {
          k = (int)vars.size();
          vars.push_back(name);
        }
        n = node('v', -1, -1, k);
      }
    }
    ws();
    while (p < s.size() && s[p] == '\'') {
      p++;
      n = node('!', n);
      ws();
    }
    return n;
  }
};

void emit(const Expr &e, int n, std::vector<uint8_t> &prog) {
  const ExprNode &x = e.nodes[n];
  switch (x.op) {
  case 'v':
    prog.push_back((uint8_t)x.var);
    break;
  case '0':
    prog.push_back(20);
    break;
  case '1':
    prog.push_back(21);
    break;
  case '!':
    emit(e, x.a, prog);
    prog.push_back(16);
    break;
  default:
    emit(e, x.a, prog);
    emit(e, x.b, prog);
    prog.push_back(x.op == '&' ? 17 : x.op == '|' ? 18 : 19);
  }
}

bool evalExpr(const Expr &e, int n, unsigned bits) {
  const ExprNode &x = e.nodes[n];
  switch (x.op) {
  case 'v':
    return (bits >> x.var) & 1;
  case '0':
    return false;
  case '1':
    return true;
  case '!':
    return !evalExpr(e, x.a, bits);
  case '&':
    return evalExpr(e, x.a, bits) && evalExpr(e, x.b, bits);
  case '|':
    return evalExpr(e, x.a, bits) || evalExpr(e, x.b, bits);
  default:
    return evalExpr(e, x.a, bits) != evalExpr(e, x.b, bits);
  }
}

} // namespace

// READER

void Library::read(const std::string &path) {
  std::string text = readAll(path);
  Lexer lx(text, path);
  Statement top = readStatement(lx);
  if (top.name != "library" || !top.group)
    fail(path + ": no library group");
  while (true) {
    Statement st = readStatement(lx);
    if (st.end)
      break;
    if (!st.group)
      continue;
    if (st.name != "cell") {
      lx.skipGroup();
      continue;
    }
    LibCell cell;
    cell.name = st.args.empty() ? "" : st.args[0];
    bool duplicate = index.count(cell.name) > 0;
    while (true) {
      Statement in = readStatement(lx);
      if (in.end)
        break;
      if (!in.group) {
        if (in.name == "clock_gating_integrated_cell")
          cell.clockGating = true;
        continue;
      }
      if (in.name == "pin" || in.name == "bus") {
        LibPin pin;
        pin.name = in.args.empty() ? "" : in.args[0];
        bool internal = false;
        while (true) {
          Statement a = readStatement(lx);
          if (a.end)
            break;
          if (a.group) {
            lx.skipGroup();
            continue;
          }
          if (a.name == "direction") {
            pin.output = a.value == "output";
            internal = a.value == "internal";
          } else if (a.name == "function" || a.name == "state_function")
            pin.function = a.value;
        }
        if (!internal && !cell.pinIndex.count(pin.name)) {
          cell.pinIndex[pin.name] = (int)cell.pins.size();
          cell.pins.push_back(pin);
        }
      } else if (in.name == "ff" || in.name == "latch") {
        while (true) {
          Statement a = readStatement(lx);
          if (a.end)
            break;
          if (a.group) {
            lx.skipGroup();
            continue;
          }
          if (a.name == "next_state")
            cell.nextState = a.value;
          else if (a.name == "clocked_on")
            cell.clockedOn = a.value;
          else if (a.name == "clear")
            cell.clear = a.value;
          else if (a.name == "preset")
            cell.preset = a.value;
          else if (a.name == "enable")
            cell.enable = a.value;
          else if (a.name == "data_in")
            cell.dataIn = a.value;
        }
        if (in.name == "ff")
          cell.kind = Kind::ScanFlop;
        else
          cell.kind = Kind::LatchHigh;
      } else
        lx.skipGroup();
    }
    if (!duplicate && !cell.name.empty()) {
      index[cell.name] = (int)cells.size();
      cells.push_back(cell);
    }
  }
}

// CELL CLASSES

static GateType classify(int n, u64 truth) {
  unsigned rows = 1u << n;
  u64 mask = rows == 64 ? ~0ull : ((1ull << rows) - 1);
  auto same = [&](auto f) {
    u64 t = 0;
    for (unsigned r = 0; r < rows; r++)
      if (f(r))
        t |= 1ull << r;
    return (t & mask) == (truth & mask);
  };
  if (n == 1 && same([](unsigned r) { return r == 1; }))
    return GateType::Buf;
  if (n == 1 && same([](unsigned r) { return r == 0; }))
    return GateType::Inv;
  if (n < 2)
    return GateType::Other;
  unsigned all = rows - 1;
  if (same([&](unsigned r) { return r == all; }))
    return GateType::And;
  if (same([&](unsigned r) { return r != all; }))
    return GateType::Nand;
  if (same([&](unsigned r) { return r != 0; }))
    return GateType::Or;
  if (same([&](unsigned r) { return r == 0; }))
    return GateType::Nor;
  if (same([&](unsigned r) { return __builtin_popcount(r) & 1; }))
    return GateType::Xor;
  if (same([&](unsigned r) { return !(__builtin_popcount(r) & 1); }))
    return GateType::Xnor;
  return GateType::Other;
}

void Library::finish() {
  for (LibCell &cell : cells) {
    const std::string &n = cell.name;
    bool hasSignal = false;
    for (const LibPin &p : cell.pins)
      if (!p.name.empty())
        hasSignal = true;
    if (n.rfind("fakeram", 0) == 0 || n.rfind("fakeregfile", 0) == 0)
      cell.kind = Kind::Macro;
    else if (n.rfind("TIEHI", 0) == 0)
      cell.kind = Kind::TieHi;
    else if (n.rfind("TIELO", 0) == 0)
      cell.kind = Kind::TieLo;
    else if (cell.clockGating)
      cell.kind = Kind::Icg;
    else if (cell.kind == Kind::ScanFlop) {
      if (cell.pin("SI") >= 0 && cell.pin("SE") >= 0)
        cell.kind = Kind::ScanFlop;
      else if (!cell.clear.empty() || !cell.preset.empty())
        cell.kind = Kind::AsyncFlop;
      else
        cell.kind = Kind::Physical; // plain flops have no model and are rejected when instantiated
      if (n.rfind("DFF", 0) == 0 && cell.clear.empty() && cell.preset.empty())
        cell.kind = Kind::Physical;
    } else if (cell.kind == Kind::LatchHigh) {
      cell.kind = cell.enable.find('!') != std::string::npos ? Kind::LatchLow : Kind::LatchHigh;
    } else if (!hasSignal || cell.pins.empty())
      cell.kind = Kind::Physical;
    else {
      bool anyFunction = false;
      for (const LibPin &p : cell.pins)
        if (p.output && !p.function.empty())
          anyFunction = true;
      cell.kind = anyFunction ? Kind::Comb : Kind::Physical;
    }
    if (cell.kind != Kind::Comb)
      continue;
    for (int i = 0; i < (int)cell.pins.size(); i++) {
      const LibPin &p = cell.pins[i];
      if (!p.output)
        continue;
      LibOutput out;
      out.pin = i;
      std::vector<std::string> vars;
      ExprParser parser(p.function, out.expr, vars);
      out.expr.root = parser.parseOr();
      for (const std::string &v : vars) {
        int k = cell.pin(v);
        if (k < 0 || cell.pins[k].output)
          fail("cell " + n + ": function uses unknown pin " + v);
        out.inputs.push_back(k);
      }
      if (out.inputs.size() > 15)
        fail("cell " + n + ": more than 15 inputs");
      emit(out.expr, out.expr.root, out.program);
      if (out.inputs.size() <= 6) {
        unsigned rows = 1u << out.inputs.size();
        for (unsigned r = 0; r < rows; r++)
          if (evalExpr(out.expr, out.expr.root, r))
            out.truth |= 1ull << r;
        out.type = classify((int)out.inputs.size(), out.truth);
      }
      cell.outputs.push_back(out);
    }
  }
}

// The scan flop model is fixed in the simulator, so its Liberty view must agree: IQN' = !(SE ? SI : D).
bool scanFlopMatches(const LibCell &cell) {
  if (cell.clockedOn != "CLK" || cell.nextState.empty())
    return false;
  Expr e;
  std::vector<std::string> vars;
  ExprParser parser(cell.nextState, e, vars);
  e.root = parser.parseOr();
  for (unsigned bits = 0; bits < (1u << vars.size()); bits++) {
    auto value = [&](const char *name) {
      for (size_t k = 0; k < vars.size(); k++)
        if (vars[k] == name)
          return (int)((bits >> k) & 1);
      return -1;
    };
    int d = value("D"), si = value("SI"), se = value("SE");
    if (d < 0 || si < 0 || se < 0)
      return false;
    if (evalExpr(e, e.root, bits) != !(se ? si : d))
      return false;
  }
  return true;
}
