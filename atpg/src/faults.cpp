#include "atpg.h"

#include <numeric>

const char *clsName[] = {"UD", "DS", "DC", "DT", "DM", "RE", "TI", "BL", "PD"};

void FaultSet::collapse(const Design &d, bool transition) {
  size_t nPins = d.nl.pins.size();
  used.assign(nPins, 0);
  for (size_t p = 0; p < nPins; p++) {
    const Cell &cell = d.nl.cells[d.nl.pins[p].cell];
    Kind k = d.lib->cells[cell.lib].kind;
    if (k != Kind::Macro && k != Kind::Physical)
      used[p] = 1;
  }
  std::vector<int> parent(nPins * 2);
  std::iota(parent.begin(), parent.end(), 0);
  auto find = [&](int x) {
    while (parent[x] != x)
      x = parent[x] = parent[parent[x]];
    return x;
  };
  auto unite = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a == b)
      return;
    if (a < b)
      parent[b] = a;
    else
      parent[a] = b;
  };

  // FANOUT-FREE STEMS
  for (size_t n = 0; n < d.nl.netNames.size(); n++) {
    int drv = d.nl.driver[n];
    if (drv < 0 || !used[drv] || d.nl.sinks[n].size() != 1)
      continue;
    bool po = false;
    for (const Obs &o : d.obs[n])
      if (o.kind == ObsKind::Po)
        po = true;
    int sink = d.nl.sinks[n][0];
    if (po || !used[sink])
      continue;
    for (int v = 0; v < 2; v++)
      unite(drv * 2 + v, sink * 2 + v);
  }

  // GATE EQUIVALENCES
  // An AND input at 0 and the AND output at 0 are equivalent as stuck-at faults only. A rising output
  // can come from any input, so slow-to-rise on one input is not detected by every test of the output.
  for (const Gate &g : d.gates) {
    const LibCell &lc = d.lib->cells[d.nl.cells[g.cell].lib];
    if (lc.kind != Kind::Comb)
      continue;
    if (transition && g.type != GateType::Buf && g.type != GateType::Inv)
      continue;
    int out = g.outPin;
    for (int ip : g.inPin) {
      switch (g.type) {
      case GateType::Buf:
        unite(ip * 2, out * 2);
        unite(ip * 2 + 1, out * 2 + 1);
        break;
      case GateType::Inv:
        unite(ip * 2, out * 2 + 1);
        unite(ip * 2 + 1, out * 2);
        break;
      case GateType::And:
        unite(ip * 2, out * 2);
        break;
      case GateType::Nand:
        unite(ip * 2, out * 2 + 1);
        break;
      case GateType::Or:
        unite(ip * 2 + 1, out * 2 + 1);
        break;
      case GateType::Nor:
        unite(ip * 2 + 1, out * 2);
        break;
      default:
        break;
      }
    }
  }
  rep.assign(nPins * 2, -1);
  for (size_t f = 0; f < nPins * 2; f++) {
    if (!used[f / 2])
      continue;
    rep[f] = find((int)f);
    if (rep[f] == (int)f)
      reps.push_back((int)f);
  }
}
