# Bad inputs for the power-off proof: copies of the top netlist with one clamp broken

import re

import netlist

LANE = "u_lane2"
PIN = "done_valid"
ENABLE_LANE = "u_lane5"
ENABLE_PIN = "flush_ack"
ENABLE_SOURCE = "u_dispatch"


def bypass_clamp(top_path, out_path, lane=LANE, pin=PIN):
    """Connect the loads of one clamp straight to the lane output before it.
    Returns the name of the lane output, as the structural check reports it."""
    module = netlist.read(top_path)["dcmp"]
    lane_net = None
    for instance in module.instances:
        if netlist.plain(instance.name) == lane:
            lane_net = instance.pins[pin][0]
    if lane_net is None:
        raise netlist.NetlistError(f"no lane {lane} in {top_path}")
    clamp = None
    for instance in module.instances:
        if lane_net in instance.pins.get("A", []) + instance.pins.get("B", []) and "u_clamp" in instance.name:
            clamp = instance
    if clamp is None:
        raise netlist.NetlistError(f"{lane}.{pin} has no clamp on its own net in {top_path}")
    clamped = clamp.pins["Y"][0]

    with open(top_path) as handle:
        text = handle.read()
    # every connection to the clamped net, except the clamp's own output pin
    own = re.compile(r"\.Y\(\s*" + re.escape(netlist.reference(clamped)) + r"\s*\)")
    text = own.sub(".Y(dcmp_bad_unused)", text, count=0)
    connection = re.compile(r"\((\s*)" + re.escape(netlist.reference(clamped)) + r"(\s*)\)")
    text, count = connection.subn(lambda match: f"({match.group(1)}{netlist.reference(lane_net)}{match.group(2)})",
                                  text)
    if count == 0:
        raise netlist.NetlistError(f"the clamp of {lane}.{pin} drives nothing")
    text = text.replace(";\n", ";\n wire dcmp_bad_unused;\n", 1)
    with open(out_path, "w") as handle:
        handle.write(text)
    return f"{lane}.{pin}", netlist.plain(clamp.name)


def move_enable(top_path, out_path, lane=ENABLE_LANE, pin=ENABLE_PIN, unit=ENABLE_SOURCE):
    """Drive the enable of one clamp from a flip-flop outside the sequencer.
    Returns the clamp and the flip-flop."""
    module = netlist.read(top_path)["dcmp"]
    lane_net = None
    for instance in module.instances:
        if netlist.plain(instance.name) == lane:
            lane_net = instance.pins[pin][0]
    clamp = None
    for instance in module.instances:
        if "u_clamp" in instance.name and lane_net in instance.pins.get("A", []) + instance.pins.get("B", []):
            clamp = instance
    if clamp is None:
        raise netlist.NetlistError(f"{lane}.{pin} has no clamp on its own net in {top_path}")
    enable = "B" if clamp.pins["A"] == [lane_net] else "A"
    source = None
    for instance in module.instances:
        if netlist.plain(instance.name).startswith(unit) and instance.pins.get("QN"):
            source = instance
            break
    if source is None:
        raise netlist.NetlistError(f"no flip-flop of {unit} in {top_path}")

    with open(top_path) as handle:
        text, _ = netlist.reconnect(handle.read(), clamp, enable, netlist.reference(source.pins["QN"][0]))
    with open(out_path, "w") as handle:
        handle.write(text)
    return netlist.plain(clamp.name), netlist.plain(source.name)
