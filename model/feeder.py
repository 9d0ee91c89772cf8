"""Cycle model of the Latacunga-DFE input buffer, feeder and global enable."""

from dfe import CHAINS, FRAME_CYCLES, ROWS_PER_SUBBLOCK, slot_time

READY_EDGE = 200
BUFFER_ROWS = 128
FIRST_ENGINE_TIME = -4
PRESENT_EDGES = 3


def build_slot_table():
    table = [None] * FRAME_CYCLES
    for chain in range(CHAINS):
        for slot in range(16):
            time = 34 * chain + 16 * slot
            table[time % FRAME_CYCLES] = (chain, slot, time // FRAME_CYCLES)
    return table


SLOT_TABLE = build_slot_table()


def slot_at(engine_time):
    """Sub-block, slot and stream row of the bus slot at an engine time, or None."""
    if engine_time < 0 or SLOT_TABLE[engine_time % FRAME_CYCLES] is None:
        return None
    chain, slot, frame_offset = SLOT_TABLE[engine_time % FRAME_CYCLES]
    subblock = CHAINS * (engine_time // FRAME_CYCLES - frame_offset) + chain
    if subblock < 0:
        return None
    if slot == 0:
        row = ROWS_PER_SUBBLOCK * subblock - 1 if subblock > 0 else None
    else:
        row = ROWS_PER_SUBBLOCK * subblock + slot - 1
    return subblock, slot, row


def last_read_time(row):
    """Engine time of a row's own slot, which is always its last read."""
    return slot_time(row // ROWS_PER_SUBBLOCK, row % ROWS_PER_SUBBLOCK + 1)


class InputSide:
    """Runs edge by edge from edge 0, where valid[e] is in_valid sampled at edge e, until the
    input is over and the engine waits for a row that will never come."""

    def __init__(self, valid, start_threshold, cycle_limit=10_000_000):
        self.valid = valid
        self.start_threshold = start_threshold
        self.accepted_edges = []
        self.dropped_edges = []
        self.start_edge = None
        self.enable = {}
        self.engine_times = {}
        self.written = []
        self.oldest = []
        self.occupancy = []
        self.read_cycles = {}
        self.final_stall_cycle = None
        self.run(cycle_limit)

    def run(self, cycle_limit):
        written_count = 0
        oldest = 0
        done = set()
        engine_time = None
        accepted_now = False
        finished_row = None
        last_enabled = None
        edge = 0
        while edge < cycle_limit:
            # edge: writes and read pointer
            if accepted_now:
                written_count += 1
            if finished_row is not None:
                done.add(finished_row)
                while oldest in done:
                    done.discard(oldest)
                    oldest += 1
            if self.start_edge is None and written_count >= self.start_threshold:
                self.start_edge = edge
                engine_time = FIRST_ENGINE_TIME
            self.written.append(written_count)
            self.oldest.append(oldest)
            self.occupancy.append(written_count - oldest)

            # cycle: engine slot
            # The slot is settled before the acceptance, which needs to know whether it finishes
            # the oldest row. A row accepted in this cycle can only be present PRESENT_EDGES on.
            finished_row = None
            waiting_row = None
            if self.start_edge is not None and edge > self.start_edge:
                slot = slot_at(engine_time)
                row = slot[2] if slot else None
                present = row is None or (row < len(self.accepted_edges)
                                          and self.accepted_edges[row] <= edge - PRESENT_EDGES)
                self.enable[edge] = present
                self.engine_times[edge] = engine_time
                if present:
                    if row is not None:
                        self.read_cycles.setdefault(row, []).append(edge)
                        if slot[1] != 0:
                            finished_row = row
                    engine_time += 1
                    last_enabled = edge
                else:
                    waiting_row = row

            # cycle: accept or drop
            # At an occupancy of 128 a row is taken only when this cycle's slot is the oldest
            # row's own slot, its last read, because the edge that writes the row frees that address.
            accepted_now = False
            if edge >= READY_EDGE and edge < len(self.valid) and self.valid[edge]:
                occupancy = written_count - oldest
                if occupancy < BUFFER_ROWS or (occupancy == BUFFER_ROWS and finished_row == oldest):
                    self.accepted_edges.append(edge)
                    accepted_now = True
                else:
                    self.dropped_edges.append(edge)

            input_over = edge >= len(self.valid) - 1
            if input_over and waiting_row is not None and waiting_row >= len(self.accepted_edges):
                self.final_stall_cycle = last_enabled + 1 if last_enabled is not None else self.start_edge + 1
                break
            if input_over and self.start_edge is None:
                break
            edge += 1
        else:
            raise RuntimeError("cycle limit reached")
        self.last_edge = edge
        self.final_engine_time = engine_time if engine_time is not None else FIRST_ENGINE_TIME

    # results

    @property
    def rows_in(self):
        return len(self.accepted_edges)

    @property
    def overflow(self):
        return bool(self.dropped_edges)

    def stalls_after(self, edge):
        """STALLS after an edge: stalled cycles from the engine's first cycle to edge - 1."""
        count = sum(1 for cycle, present in self.enable.items() if not present and cycle < edge)
        if self.final_stall_cycle is not None and edge - 1 > self.last_edge:
            count += edge - 1 - self.last_edge
        return count

    def stall_cycles(self):
        return sorted(cycle for cycle, present in self.enable.items() if not present)

    def occupancy_after(self, edge):
        return self.occupancy[min(edge, len(self.occupancy) - 1)]

    def cycle_at_engine_time(self, engine_time):
        for cycle, time in self.engine_times.items():
            if time == engine_time and self.enable[cycle]:
                return cycle
        return None
