# runs inside nextpnr-ecp5 (--post-route, or --run on a routed JSON)
# writes the routed delay of every net arc to the file named by AWASH_ARCS

import json
import os

arcs = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    driver = [net.driver.cell.name, net.driver.port]
    users = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users.append([user.cell.name, user.port, round(delay, 4)])
    arcs[name] = {"driver": driver, "users": users}

with open(os.environ.get("AWASH_ARCS", "arcs.json"), "w") as handle:
    json.dump(arcs, handle)
print(f"nextpnr_arcs: {len(arcs)} nets written")
