# nextpnr --run script: routed delay of every net to each of its sinks, clock pins included
# ROUTE_DELAYS names the output, one line per sink: driver cell, driver port, sink cell, sink port, ns
import os

with open(os.environ["ROUTE_DELAYS"], "w") as out:
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"{driver.cell.name}\t{driver.port}\t{user.cell.name}\t{user.port}\t{delay:.4f}\n")
    out.write("end\n")
