# Solver schedule model

TAPS = 8
SUBBANDS = 32
SLOTS = 2

# Decision to read data in the solver's input register: bus out, lane in, macro, capture,
# normalize, lane out, solver in
READ_LATENCY = 7
# Decision of a producer to the first decision that may read its result register
RESULT_DEPENDENCY = 6
# Decision of a producer of a macro word to the first decision of a read of that word.
# The write reaches the macro at decision + 15 and the read at decision + 3.
WRITE_DEPENDENCY = 13
# Decision of the last exponent read to the first normalized read
EXPONENT_DEPENDENCY = 8
# Pivot decision to the rsqrt request register
PIVOT_REQUEST = 13
RSQRT_STEPS = 16
# An rsqrt count at or above this lets a step that uses the root issue
ROOT_LOOKAHEAD_COUNT = RSQRT_STEPS - READ_LATENCY + 1
# Cycles after an operation's decision until a program end may ask for the writer
FLIGHT = 10
# Window close to launch: the lanes' last write and the macro turnaround
DRAIN = 35


class Step:
    __slots__ = ("kind", "k", "j", "m", "read", "mac", "sources", "dest", "root", "written", "raw", "write")

    def __init__(self, kind, k=0, j=0, m=0, read=False, mac=False, sources=(), dest=None, root=None,
                 written=None, raw=False, write=None):
        self.kind = kind
        self.k = k
        self.j = j
        self.m = m
        self.read = read
        self.mac = mac
        self.sources = tuple(sources)
        self.dest = dest
        self.root = root
        self.written = written
        self.raw = raw
        self.write = write


def row(i):
    return ("row", i)


def y(i):
    return ("y", i)


def program():
    """Steps of one subband, in issue order. A step may carry a macro read whose data goes to a
    register beside an operation that does not use it. The operation fetches its registers
    before the read lands, so a read may refill a register that its own operation empties."""
    steps = []
    for k in range(TAPS):
        # Diagonal term, alone for the first row and with the forwarded scale of the entry above
        if k == 0:
            steps.append(Step("diagonal", k=k, read=True, raw=True))
        else:
            steps.append(Step("scale", k=k - 1, j=k, read=True, mac=True, raw=True, sources=[row(k)], root=k - 1,
                              write=(k - 1, k), dest=row(k - 1)))

        # Pivot
        for m in range(max(k, 1)):
            sources = [row(m)] if k else []
            if m == 0:
                sources.append(row(k))
            steps.append(Step("pivot", k=k, m=m, mac=True, sources=sources))

        # Row terms and the residual term, each with the scale of the row above that frees its register
        for j in range(k + 1, TAPS + 1):
            if k == 0:
                steps.append(Step("term", k=k, j=j, read=True, raw=True))
            elif j < TAPS:
                steps.append(Step("scale", k=k - 1, j=j, read=True, mac=True, raw=True, sources=[row(j)],
                                  root=k - 1, write=(k - 1, j)))
            else:
                steps.append(Step("scale_y", k=k - 1, read=True, mac=True, raw=True, sources=[y(k - 1)],
                                  root=k - 1, dest=y(k - 1)))

        # Row entries before scaling
        for j in range(k + 1, TAPS):
            for m in range(k):
                sources = [row(m)] + ([row(j)] if m == 0 else [])
                steps.append(Step("row", k=k, j=j, m=m, read=True, mac=True, sources=sources,
                                  written=(m, j), dest=row(j)))

        # Forward substitution, carrying the column reads of the next pivot
        for m in range(max(k, 1)):
            sources = [row(8)] if m == 0 else []
            if k >= 1:
                sources += [row(m), y(m), y(k - 1)]
            column = m < k and k + 1 < TAPS
            steps.append(Step("forward", k=k, m=m, mac=True, read=column, sources=sources, dest=y(k),
                              written=(m, k + 1) if column else None))
    steps.append(Step("scale_y", k=TAPS - 1, mac=True, sources=[y(TAPS - 1)], root=TAPS - 1, dest=y(TAPS - 1)))

    # Back substitution
    for j in reversed(range(TAPS)):
        steps.append(Step("back", j=j, mac=True, sources=[y(j)], root=j, dest=y(j)))
        for i in reversed(range(j)):
            steps.append(Step("update", k=i, j=j, read=True, mac=True, sources=[y(i), y(j)], written=(i, j),
                              dest=y(i)))
    return steps


PROGRAM = program()


class Slot:
    def __init__(self):
        self.running = False
        self.pointer = 0
        self.subband = None
        self.ready_at = {}
        self.root_flag = set()
        self.written_at = {}
        self.block_at = None
        self.flight = 0
        self.ending = False
        self.taps_request = False
        self.started = 0


def solve_cycles(solve_mask, coef_latency=3, trace=None):
    """Cycle of the last coefficient write, counted from the launch cycle (cycle 0)."""
    slots = [Slot() for _ in range(SLOTS)]
    solve_left = [s for s in range(SUBBANDS) if solve_mask >> s & 1]
    copy_left = [s for s in range(SUBBANDS) if not solve_mask >> s & 1]
    requests = [None] * SLOTS
    request_at = {}
    rsqrt = {"count": 0, "owner": None}
    writer = {"active": False, "from_slot": False, "slot": 0, "tap": 0}
    coef_rd_en = False
    history = [False] * coef_latency
    last_write = None
    usage = {"mac": 0, "read": 0}
    # Exponent pass of the next subband to claim, in cycles that the slots leave the bus free
    prefetch = {"index": 0, "ready_at": None}
    done = False
    cycle = 0
    while True:
        cycle += 1
        if cycle > 50000:
            raise RuntimeError("schedule does not finish")

        # Candidate step of each slot
        ready = [False] * SLOTS
        steps = [None] * SLOTS
        for x, s in enumerate(slots):
            if not s.running:
                continue
            step = PROGRAM[s.pointer]
            steps[x] = step
            ok = all(s.ready_at.get(r, 0) <= cycle for r in step.sources)
            if step.root is not None:
                lookahead = (rsqrt["owner"] == (x, step.root) and rsqrt["count"] >= ROOT_LOOKAHEAD_COUNT)
                ok = ok and (step.root in s.root_flag or lookahead)
            if step.written is not None:
                ok = ok and s.written_at.get(step.written, None) is not None and s.written_at[step.written] <= cycle
            if step.raw:
                ok = ok and s.block_at is not None and s.block_at <= cycle
            # The first y of a subband waits until the writer has read the last subband's taps
            if step.kind == "forward" and step.k == 0 and step.m == 0:
                ok = ok and not s.ending and not s.taps_request
                ok = ok and not (writer["active"] and writer["from_slot"] and writer["slot"] == x)
            ready[x] = ok

        # Arbitrate by age: the oldest subband first, then any other whose resources are still free
        issue = [False] * SLOTS
        read_taken = False
        mac_taken = False
        for x in sorted(range(SLOTS), key=lambda n: slots[n].started):
            if ready[x] and not (steps[x].read and read_taken) and not (steps[x].mac and mac_taken):
                issue[x] = True
                read_taken = read_taken or steps[x].read
                mac_taken = mac_taken or steps[x].mac

        prefetch_read = (solve_left and prefetch["ready_at"] is None and not read_taken)

        # Reciprocal square root, from this cycle's state
        root_start = None
        if rsqrt["count"] in (0, RSQRT_STEPS):
            waiting = [x for x in range(SLOTS) if requests[x] is not None and request_at[x] <= cycle]
            if waiting:
                x = min(waiting, key=lambda n: slots[n].started)
                root_start = (x, requests[x])

        # Writer, from this cycle's state
        writer_start = None
        if not writer["active"]:
            for x in reversed(range(SLOTS)):
                if slots[x].taps_request:
                    writer_start = ("slot", x)
            if writer_start is None and copy_left:
                writer_start = ("copy", None)
        writer_read = writer["active"] and not history[coef_latency - 1]

        # Claim one slot a cycle
        claim = None
        if solve_left and prefetch["ready_at"] is not None and prefetch["ready_at"] <= cycle:
            for x in range(SLOTS):
                if claim is None and not slots[x].running:
                    claim = x

        finished = (not solve_left and not copy_left and not writer["active"] and not any(history)
                    and not coef_rd_en and all(not s.running and not s.ending and not s.taps_request for s in slots))

        # Next state
        for x, s in enumerate(slots):
            if s.ending:
                if s.flight == 0:
                    s.ending = False
                    s.taps_request = True
                else:
                    s.flight -= 1
            if issue[x]:
                step = steps[x]
                usage["mac"] += step.mac
                usage["read"] += step.read
                if trace is not None:
                    trace.append((cycle, x, s.subband, step.kind, step.k, step.j, step.m))
                s.pointer += 1
                if s.pointer == len(PROGRAM):
                    s.running = False
                    s.ending = True
                    s.flight = FLIGHT
                if step.dest is not None:
                    s.ready_at[step.dest] = cycle + RESULT_DEPENDENCY
                if step.write is not None:
                    s.written_at[step.write] = cycle + WRITE_DEPENDENCY
                if step.kind == "pivot" and step.m == max(step.k, 1) - 1:
                    requests[x] = step.k
                    request_at[x] = cycle + PIVOT_REQUEST

        if rsqrt["count"] == RSQRT_STEPS:
            x, k = rsqrt["owner"]
            slots[x].root_flag.add(k)
        if root_start is not None:
            x, k = root_start
            requests[x] = None
            rsqrt["count"] = 1
            rsqrt["owner"] = (x, k)
        elif rsqrt["count"] == RSQRT_STEPS:
            rsqrt["count"] = 0
            rsqrt["owner"] = None
        elif rsqrt["count"]:
            rsqrt["count"] += 1

        if history[coef_latency - 1]:
            last_write = cycle + 1
        history = [coef_rd_en] + history[:-1]
        coef_rd_en = writer_read
        if writer_start is not None:
            writer["active"] = True
            writer["tap"] = 0
            if writer_start[0] == "slot":
                writer["from_slot"] = True
                writer["slot"] = writer_start[1]
                slots[writer_start[1]].taps_request = False
            else:
                writer["from_slot"] = False
                copy_left.pop(0)
        elif writer_read:
            if writer["tap"] == TAPS - 1:
                writer["active"] = False
            writer["tap"] += 1

        if prefetch_read:
            usage["read"] += 1
            if prefetch["index"] == 2 * TAPS - 1:
                prefetch["ready_at"] = cycle + EXPONENT_DEPENDENCY
            prefetch["index"] += 1
        if claim is not None:
            prefetch["index"] = 0
            prefetch["ready_at"] = None
            s = slots[claim]
            s.running = True
            s.started = cycle
            s.pointer = 0
            s.subband = solve_left.pop(0)
            s.ready_at = {}
            s.root_flag = set()
            s.written_at = {}
            s.block_at = cycle + 1

        if done:
            return last_write, usage
        done = finished


def window_cycles(solve_mask):
    """Window close to the last coefficient write."""
    return DRAIN + solve_cycles(solve_mask)[0]


if __name__ == "__main__":
    macs = sum(step.mac for step in PROGRAM)
    reads = sum(step.read for step in PROGRAM)
    print(f"{len(PROGRAM)} steps a subband, {macs} MAC operations, {reads} macro reads")
    for mask in (0xFFFFFFFF, 0xBFFDFFDF, 0x000000FF, 0x00000001, 0):
        last, usage = solve_cycles(mask)
        print(f"solve mask {mask:08x}: last write at cycle {last} after launch, {DRAIN + last} after window close,"
              f" MAC busy {usage['mac']}, bus reads {usage['read']}")
    figure = window_cycles(0xFFFFFFFF)
    print(f"FIGURE solve_cycles {figure}")
    if figure > 7500:
        raise SystemExit(f"the solve takes {figure} cycles after window close, more than the 7,500 aimed at")
