import re
import sys

# Serial-shift simulation of the tiny netlist, written by hand from tiny.v.


def step_shift(s, scan_in):
    q = [1 - v if v is not None else None for v in s]
    return [scan_in, q[0], q[1], (1 - q[2]) if q[2] is not None else None]


def logic(s, a, b):
    q = [1 - v for v in s]
    n_and = a & b
    n_xor = q[0] ^ a
    y = 1 - (q[1] & b)
    return [n_and, n_xor, y, n_xor], y


def main(path):
    text = open(path).read()
    body = text[text.index('Pattern "'):]
    calls = re.findall(r'Call "([a-z_]+)" \{([^}]*)\}', body)
    groups = re.search(r'"_pi" = \'([^\']*)\'', text).group(1)
    pi_names = re.findall(r'"([^"]+)"', groups)
    changing = re.search(r'"_change_clk" = \'([^\']*)\'', text)
    change_names = re.findall(r'"([^"]+)"', changing.group(1)) if changing else []
    state = [None] * 4
    errors = 0
    strobes = 0
    for name, args in calls:
        values = dict(re.findall(r'"([^"]+)"=([^;]+);', args))
        if name == "load_unload":
            load = values.get("scan_in[0]", "")
            unload = values.get("scan_out[0]", "")
            for k in range(max(len(load), len(unload))):
                want = unload[k] if k < len(unload) else "X"
                if want != "X":
                    got = "H" if state[3] == 0 else "L" if state[3] == 1 else "X"
                    strobes += 1
                    if got != want:
                        errors += 1
                state = step_shift(state, int(load[k]) if k < len(load) else 0)
        else:
            pis = dict(zip(pi_names, values["_pi"]))
            a, b = int(pis["a"]), int(pis["b"])
            nxt, y = logic(state, a, b)
            if "_po" in values and values["_po"][0] != "X":
                strobes += 1
                if ("H" if y else "L") != values["_po"][0]:
                    errors += 1
            state = nxt
            if name.startswith("launch_capture"):
                # the changing inputs take their second value after the launch pulse
                pis.update(zip(change_names, values.get("_change_clk", "")))
                state, _ = logic(state, int(pis["a"]), int(pis["b"]))
    print(f"{path}: {strobes} strobes, {errors} mismatches")
    return errors == 0 and strobes > 0


sys.exit(0 if all(main(p) for p in sys.argv[1:]) else 1)
