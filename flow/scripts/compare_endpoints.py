"""The flow's worst setup endpoints against sign-off's func mode (finding C-1).

Usage: python3 compare_endpoints.py FLOW_LIST FUNC_LIST MIN_SHARED

Each list holds one line per endpoint, pin and slack in ps, worst first, as
compare_endpoints.tcl writes them on one database. The check fails when
fewer than MIN_SHARED of the flow's endpoints are among func's, when the
flow's worst slack is more than 5 ps below func's (repair would then work on
paths that sign-off does not time), or when a list is missing, empty or has
a line it cannot read.
"""

import sys


def read(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line.strip()}'")
            entries.append((fields[0], float(fields[1])))
    if not entries:
        sys.exit(f"FAIL {path}: no endpoint")
    return entries


def main():
    flow, func, needed = read(sys.argv[1]), read(sys.argv[2]), int(sys.argv[3])
    func_slack = dict(func)
    shared = [pin for pin, _ in flow if pin in func_slack]
    for pin, slack in flow[:10]:
        other = f"{func_slack[pin]:.1f}" if pin in func_slack else "not in func's list"
        print(f"  {pin} flow {slack:.1f} ps, func {other}")
    ok = len(shared) >= needed and flow[0][1] >= func[0][1] - 5.0
    print(f"{'PASS' if ok else 'FAIL'} endpoints: {len(shared)} of the flow's {len(flow)} worst are among "
          f"func's {len(func)} worst (at least {needed}); worst slack flow {flow[0][1]:.1f} ps "
          f"({flow[0][0]}), func {func[0][1]:.1f} ps ({func[0][0]})")
    sys.exit(0 if ok else 1)


main()
