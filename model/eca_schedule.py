# Solver schedule model

TAPS = 8
ENTRIES = 44
SETS = 2
SUBBANDS = 32

# Cycles from an operation's issue decision until a dependent can be issued
RESULT_VISIBLE = 6
# Cycles from a pivot's issue decision until its request reaches the root unit
PIVOT_REQUEST_VISIBLE = 7
# Cycles from the root unit taking a pivot until the root is usable, and until it takes the next
RSQRT_PERIOD = 16
PASS1_READS = 16
PASS2_READS = ENTRIES


def entry(row, column):
    """Flat working-set index of row, column (column 8 holds p, y and d)."""
    return sum(TAPS + 1 - r for r in range(row)) + (column - row)


class Op:
    __slots__ = ("kind", "sources", "dest", "row", "column", "index", "first", "last")

    def __init__(self, kind, sources, dest, row, column, index=0, first=True, last=True):
        self.kind = kind
        self.sources = sources
        self.dest = dest
        self.row = row
        self.column = column
        self.index = index
        self.first = first
        self.last = last


def program():
    """Operations of one subband, in issue order."""
    ops = []

    def accumulate(kind, row, column, products):
        count = max(products, 1)
        for m in range(count):
            sources = [entry(m, row), entry(m, column)] if products else []
            if m == 0:
                sources.append(entry(row, column))
            # The forward chain aligns to the largest y exponent, so it waits for y of the row above
            if kind == "forward" and m == 0 and row > 0:
                sources.append(entry(row - 1, TAPS))
            last = m == count - 1
            ops.append(Op(kind, sources, entry(row, column) if last else None, row, column, m, m == 0, last))

    def scale(kind, row, column):
        ops.append(Op(kind, [entry(row, column), entry(row, row)], entry(row, column), row, column))

    accumulate("pivot", 0, 0, 0)
    accumulate("forward", 0, TAPS, 0)
    for k in range(TAPS):
        if k + 1 < TAPS:
            scale("fused" if k == 0 else "scale_u", k, k + 1)
            accumulate("pivot", k + 1, k + 1, k + 1)
        for j in range(k + 2, TAPS):
            scale("fused" if k == 0 else "scale_u", k, j)
        scale("forward_y", k, TAPS)
        if k + 1 < TAPS:
            for j in range(k + 2, TAPS):
                accumulate("fixed", k + 1, j, k + 1)
            accumulate("forward", k + 1, TAPS, k + 1)
    for j in reversed(range(TAPS)):
        scale("back_d", j, TAPS)
        for i in reversed(range(j)):
            ops.append(Op("update", [entry(i, TAPS), entry(i, j), entry(j, TAPS)], entry(i, TAPS), i, j))
    return ops


PROGRAM = program()


class SetState:
    def __init__(self):
        self.current = False
        self.running = False
        self.pointer = 0
        self.pending = set()
        self.taps_request = False
        self.next = None
        self.pass1 = "none"


def solve_cycles(solve_mask, acc_latency=3, coef_latency=3):
    """Cycle of the last coefficient write, counted from the launch cycle (cycle 0).

    Each unit decides from the state at the start of a cycle, and its decision is seen
    from a later cycle, as with the registers of eca_solve_seq.
    """
    sets = [SetState() for _ in range(SETS)]
    events = {}
    solves = [s for s in range(SUBBANDS) if solve_mask >> s & 1]
    copies = [s for s in range(SUBBANDS) if not solve_mask >> s & 1]
    state = {"claim": 0, "copy": 0, "loader_free": 1, "rsqrt_free": 1, "rsqrt_last": 1,
             "issue_last": 1, "tap_job": None, "tap_index": 0, "last_write": None}
    requests = [None, None]
    reads = set()

    def at(cycle, action):
        events.setdefault(cycle, []).append(action)

    def assign(obj, name, value):
        def action():
            if isinstance(obj, (dict, list)):
                obj[name] = value
            else:
                setattr(obj, name, value)
        return action

    cycle = 0
    while True:
        cycle += 1
        for action in events.pop(cycle, []):
            action()
        if cycle > 50000:
            raise RuntimeError("schedule does not finish")

        # Claim one subband a cycle
        for x in range(SETS):
            s = sets[x]
            if s.next is None and state["claim"] < len(solves) and (not s.current or s.running):
                at(cycle + 1, assign(s, "next", solves[state["claim"]]))
                at(cycle + 1, assign(s, "pass1", "none"))
                at(cycle + 1, assign(state, "claim", state["claim"] + 1))
                break

        # Accumulator reads
        if cycle >= state["loader_free"]:
            choice = None
            for x in range(SETS):
                s = sets[x]
                if choice is None and s.next is not None and s.pass1 == "done" and not s.current:
                    choice = ("pass2", x)
            for idle in (True, False):
                for x in range(SETS):
                    s = sets[x]
                    if choice is None and s.next is not None and s.pass1 == "none" and (not s.current) == idle:
                        choice = ("pass1", x)
            if choice is not None:
                kind, x = choice
                s = sets[x]
                if kind == "pass1":
                    at(cycle + 1, assign(s, "pass1", "busy"))
                    at(cycle + PASS1_READS + acc_latency + 2, assign(s, "pass1", "done"))
                    state["loader_free"] = cycle + PASS1_READS
                else:
                    def start(s=s):
                        s.current = True
                        s.running = True
                        s.pointer = 0
                        s.next = None
                        s.pass1 = "none"
                        s.pending = set(range(ENTRIES))
                    at(cycle + 1, start)
                    for e in range(ENTRIES):
                        def clear(s=s, e=e):
                            s.pending.discard(e)
                        at(cycle + 1 + e + acc_latency + 1, clear)
                    state["loader_free"] = cycle + PASS2_READS

        # Issue one operation
        ready = []
        for x in range(SETS):
            s = sets[x]
            if s.running and s.pointer < len(PROGRAM):
                if not any(e in s.pending for e in PROGRAM[s.pointer].sources):
                    ready.append(x)
        if ready:
            x = ready[0] if len(ready) == 1 else 1 - state["issue_last"]
            state["issue_last"] = x
            s = sets[x]
            op = PROGRAM[s.pointer]
            at(cycle + 1, assign(s, "pointer", s.pointer + 1))
            if op.dest is not None:
                def mark(s=s, e=op.dest):
                    s.pending.add(e)
                at(cycle + 1, mark)
                if op.kind == "pivot":
                    at(cycle + PIVOT_REQUEST_VISIBLE, assign(requests, x, op.dest))
                else:
                    def clear(s=s, e=op.dest):
                        s.pending.discard(e)
                    at(cycle + RESULT_VISIBLE, clear)

        # Reciprocal square root
        if cycle >= state["rsqrt_free"]:
            waiting = [x for x in range(SETS) if requests[x] is not None]
            if waiting:
                x = waiting[0] if len(waiting) == 1 else 1 - state["rsqrt_last"]
                state["rsqrt_last"] = x
                at(cycle + 1, assign(requests, x, None))
                state["rsqrt_free"] = cycle + RSQRT_PERIOD

                def written(s=sets[x], e=requests[x]):
                    s.pending.discard(e)
                at(cycle + RSQRT_PERIOD, written)

        # End of a subband's program
        for x in range(SETS):
            s = sets[x]
            if s.running and s.pointer == len(PROGRAM) and not s.pending:
                at(cycle + 1, assign(s, "running", False))
                at(cycle + 1, assign(s, "taps_request", True))

        # Coefficient reads and writes
        job = state["tap_job"]
        if job is None:
            choice = None
            for x in range(SETS):
                if choice is None and sets[x].taps_request:
                    choice = ("set", x)
                    at(cycle + 1, assign(sets[x], "taps_request", False))
            if choice is None and state["copy"] < len(copies):
                choice = ("copy", copies[state["copy"]])
                at(cycle + 1, assign(state, "copy", state["copy"] + 1))
            if choice is not None:
                at(cycle + 1, assign(state, "tap_job", choice))
                at(cycle + 1, assign(state, "tap_index", 0))
        elif (cycle - coef_latency) not in reads:
            reads.add(cycle + 1)
            state["last_write"] = cycle + 1 + coef_latency + 1
            at(cycle + 1, assign(state, "tap_index", state["tap_index"] + 1))
            if state["tap_index"] == TAPS - 1:
                at(cycle + 1, assign(state, "tap_job", None))
                if job[0] == "set":
                    at(cycle + 1, assign(sets[job[1]], "current", False))

        idle = (state["claim"] == len(solves) and state["copy"] == len(copies) and state["tap_job"] is None
                and not events.get(cycle + 1)
                and all(not s.current and s.next is None and not s.taps_request for s in sets))
        if idle and (state["last_write"] is None or cycle >= state["last_write"]):
            return state["last_write"]


if __name__ == "__main__":
    print(len(PROGRAM), "operations a subband")
    for mask in (0xFFFFFFFF, 0xBFFDFFDF, 0x000000FF, 0x00000001, 0):
        print(f"solve mask {mask:08x}: last write at cycle {solve_cycles(mask)}")
