import re
import sys

# usage: swap_muxes.py NETLIST DAMAGED
# The divider outputs trade places at the A1 pins of the clk_h and clk_q bypass muxes.
netlist, damaged = sys.argv[1], sys.argv[2]
text = open(netlist).read()
pin = re.compile(r"\.A1\(([^)]*)\)")

instances = {}
for mux in ("u_h_mux", "u_q_mux"):
    found = list(re.finditer(r"\\u_clock_gen/%s/u_and_or\s+\([^;]*;" % mux, text))
    if len(found) != 1 or len(pin.findall(found[0].group(0))) != 1:
        sys.exit("swap_muxes: no single u_clock_gen/%s/u_and_or with an A1 pin" % mux)
    instances[mux] = found[0]

h_mux, q_mux = instances["u_h_mux"], instances["u_q_mux"]
h_net = pin.search(h_mux.group(0)).group(1)
q_net = pin.search(q_mux.group(0)).group(1)
replaced = {
    h_mux.span(): pin.sub(lambda match: ".A1(%s)" % q_net, h_mux.group(0)),
    q_mux.span(): pin.sub(lambda match: ".A1(%s)" % h_net, q_mux.group(0)),
}
for (start, end), instance in sorted(replaced.items(), reverse=True):
    text = text[:start] + instance + text[end:]

open(damaged, "w").write(text)
print("swap_muxes: A1 of u_h_mux now %s, of u_q_mux %s" % (q_net.strip(), h_net.strip()))
