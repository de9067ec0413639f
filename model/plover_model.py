#!/usr/bin/env python3
import argparse
import heapq
import json
import sys

import numpy as np

sys.dont_write_bytecode = True
import queue_model

TABLE, BUFFER_A, BUFFER_B, RESULT = 0, 1, 2, 3
OTHER_BUFFER = {TABLE: BUFFER_A, BUFFER_A: BUFFER_B, BUFFER_B: BUFFER_A}

MAX_ROWS = 1 << 28
STACK_ENTRIES = 1024
SORTERS = 4

READ_LATENCY = 32
LANE_LATENCY = 6
PREFIX_CYCLES = queue_model.PREFIX_CYCLES
WALK_CYCLES = queue_model.WALK_CYCLES
CLEAR_CYCLES = 128
QUEUE_SETTINGS = (queue_model.FIFO_DEPTH, queue_model.SPILL_ABOVE, queue_model.REFILL_BELOW,
                  queue_model.SPILL_ROWS)


class OrderingError(Exception):
    pass


def descriptor_word(start, count, column, digit, buffer):
    return start | ((count - 1) << 28) | (column << 56) | (digit << 58) | (buffer << 60)


class Group:
    __slots__ = ("start", "count", "column", "digit", "buffer")

    def __init__(self, start, count, column, digit, buffer):
        self.start = start
        self.count = count
        self.column = column
        self.digit = digit
        self.buffer = buffer

    @property
    def end(self):
        return self.start + self.count


class OpenPass:
    # writes of one scatter pass, from the push of its children to the end of its flush
    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.flush_times = None
        self.flush_ends = None

    def watermark(self, now):
        if self.flush_times is None:
            return self.start
        done = np.searchsorted(self.flush_times, now, side="left")
        if done == 0:
            return self.start
        return int(self.flush_ends[done - 1])

    def release_time(self, group_end):
        # first cycle at which the watermark covers group_end
        if self.flush_times is None:
            return None
        index = np.searchsorted(self.flush_ends, group_end, side="left")
        return int(self.flush_times[index]) + 1

    def closed(self, now):
        return self.flush_times is not None and now > self.flush_times[-1]


class Job:
    def __init__(self, keys, depth=16, rows=None, read_latency=READ_LATENCY, pop_early=False, log=None):
        self.keys = np.asarray(keys, dtype=np.int64)
        if self.keys.ndim != 2:
            raise ValueError("keys must be keys[column][row]")
        self.columns, self.rows = self.keys.shape
        if rows is not None and rows != self.rows:
            if rows <= MAX_ROWS:
                raise ValueError(f"ROWS {rows} but keys for {self.rows} rows")
            self.rows = rows
        if not 1 <= self.columns <= 4:
            raise ValueError(f"{self.columns} columns, 1 to 4 allowed")
        if self.keys.size and (self.keys.min() < 0 or self.keys.max() >= 1 << 32):
            raise ValueError("keys must be unsigned 32-bit values")
        if not 1 <= depth <= 64:
            raise ValueError(f"DEPTH {depth} out of range")
        self.depth = depth
        self.read_latency = read_latency
        self.pop_early = pop_early
        self.log = log if log is not None else []

    # memory and the ordering check

    def _setup_memory(self):
        rows = self.rows
        self.row_ids = {TABLE: np.arange(rows, dtype=np.int64)}
        self.accept_time = {TABLE: np.full(rows, -1, dtype=np.int64)}
        for buffer in (BUFFER_A, BUFFER_B, RESULT):
            self.row_ids[buffer] = np.full(rows, -1, dtype=np.int64)
            self.accept_time[buffer] = np.full(rows, -1, dtype=np.int64)
        self.result_keys = np.full(rows, -1, dtype=np.int64)
        self.pending = []
        self.pending_sequence = 0

    def _schedule_write(self, time, buffer, indices, row_ids, keys):
        if buffer == TABLE:
            raise OrderingError("write into the table")
        if len(indices) == 0:
            return
        if indices.min() < 0 or indices.max() >= self.rows:
            raise OrderingError(f"write outside 0..ROWS-1 in buffer {buffer}")
        self.accept_time[buffer][indices] = np.maximum(self.accept_time[buffer][indices], time)
        self.pending_sequence += 1
        heapq.heappush(self.pending, (time, self.pending_sequence, buffer, indices, row_ids, keys))

    def _apply_writes(self, before):
        while self.pending and self.pending[0][0] < before:
            _, _, buffer, indices, row_ids, keys = heapq.heappop(self.pending)
            self.row_ids[buffer][indices] = row_ids
            if buffer == RESULT:
                self.result_keys[indices] = keys

    def _fetch(self, time, group, purpose):
        if group.start < 0 or group.end > self.rows or group.count < 1:
            raise OrderingError(f"fetch outside 0..ROWS-1: {group.start}+{group.count}")
        time = max(time, self.descriptor_free)
        self.descriptor_free = time + 1
        span = slice(group.start, group.end)
        latest = self.accept_time[group.buffer][span].max()
        if latest >= time:
            raise OrderingError(
                f"fetch at {time} of buffer {group.buffer} {group.start}+{group.count} before a write "
                f"into it is accepted at {latest}")
        self._apply_writes(time)
        row_ids = self.row_ids[group.buffer][span].copy()
        if row_ids.min() < 0:
            raise OrderingError(f"fetch at {time} reads unwritten indices of buffer {group.buffer}")
        keys = self.keys[group.column][row_ids]

        beats = (group.count + 3) // 4
        first_beat = max(time + self.read_latency, self.stream_free)
        self.stream_free = first_beat + beats
        self.fetches += 1
        self.log.append(("fetch", time, first_beat, first_beat + beats - 1, group.buffer, group.start,
                         group.count, group.column, group.digit, purpose))
        return keys, row_ids, first_beat, first_beat + beats - 1

    # stack

    def _push(self, time, group):
        if self.end is not None:
            return
        if len(self.stack) >= STACK_ENTRIES:
            self._finish(time, "OVERFLOW")
            return
        self.stack.append(group)
        self.stack_peak = max(self.stack_peak, len(self.stack))

    def _blocked_until(self, group, now):
        # None when poppable, else the cycle to look again, or "event" to wait for one
        if self.pop_early:
            return None
        waits = []
        for open_pass in self.open_passes:
            if group.end <= open_pass.start or group.start >= open_pass.end:
                continue
            if group.end <= open_pass.watermark(now):
                continue
            release = open_pass.release_time(group.end)
            waits.append("event" if release is None else max(release, now + 1))
        for sorter in self.sorters:
            if sorter["busy"] and sorter["write_end"] > now:
                if group.start < sorter["end"] and group.end > sorter["start"]:
                    waits.append("event")
        if not waits:
            return None
        if "event" in waits:
            return "event"
        return max(waits)

    # event loop

    def _at(self, time, action, *args):
        self.event_sequence += 1
        heapq.heappush(self.events, (time, self.event_sequence, action, args))

    def run(self):
        self.end = None
        self.end_time = 0
        self.fetches = 0
        self.passes = 0
        self.sorter_groups = 0
        self.stack_peak = 0
        if self.rows > MAX_ROWS:
            self.end = "BAD_ROWS"
            return self
        self._setup_memory()
        if self.rows == 0:
            self.end = "SORTED"
            return self

        self.stack = []
        self.events = []
        self.event_sequence = 0
        self.descriptor_free = 0
        self.stream_free = 0
        self.port_cursor = 0
        self.port_busy = []
        self.radix_free = 0
        self.radix_busy = False
        self.flush_end = 0
        self.open_passes = []
        self.sorters = [{"busy": False, "write_end": 0, "start": 0, "end": 0} for _ in range(SORTERS)]

        self._push(0, Group(0, self.rows, 0, 0, TABLE))
        self._at(1, self._dispatch)
        time = 0
        while self.events and self.end is None:
            time, _, action, args = heapq.heappop(self.events)
            action(time, *args)
        if self.end is None:
            if self.stack or self.radix_busy or any(sorter["busy"] for sorter in self.sorters):
                raise OrderingError("job stopped with work left")
            self.end = "SORTED"
            self.end_time = max(time, self.flush_end, self.radix_free)
        self._apply_writes(1 << 62)
        return self

    def _finish(self, time, name):
        if self.end is None:
            self.end = name
            self.end_time = time

    def _dispatch(self, now):
        while self.stack and self.end is None:
            self.open_passes = [p for p in self.open_passes if not p.closed(now)]
            group = self.stack[-1]
            wait = self._blocked_until(group, now)
            if wait == "event":
                return
            if wait is not None:
                self._at(wait, self._dispatch)
                return
            if group.count <= self.depth:
                sorter = next((index for index, s in enumerate(self.sorters) if not s["busy"]), None)
                if sorter is None:
                    return
                self.stack.pop()
                self._start_sorter(now, sorter, group)
            else:
                if self.radix_busy:
                    return
                if now < self.radix_free:
                    self._at(self.radix_free, self._dispatch)
                    return
                self.stack.pop()
                self._start_radix(now, group)
            now += 1

    # radix path

    def _start_radix(self, now, group):
        self.passes += 1
        self.radix_busy = True
        keys, row_ids, _, last_beat = self._fetch(now, group, "histogram")
        histogram_end = last_beat + LANE_LATENCY
        shift = 24 - 8 * group.digit
        digits = (keys >> shift) & 0xFF
        last_column = group.column == self.columns - 1

        all_equal = bool(np.all(keys == keys[0]))
        one_bucket = bool(np.all(digits == digits[0]))
        if all_equal and not last_column:
            self._skip(histogram_end, Group(group.start, group.count, group.column + 1, 0, group.buffer))
            return
        if one_bucket and not all_equal:
            if group.digit == 3:
                raise OrderingError("one bucket on digit 3 with unequal keys")
            self._skip(histogram_end, Group(group.start, group.count, group.column, group.digit + 1,
                                            group.buffer))
            return

        # histogram and prefix sum
        lanes = queue_model.element_lanes(group.count, steering=True)
        slot_key = digits * 4 + lanes
        totals = np.bincount(slot_key, minlength=1024)
        region_start = group.start + np.concatenate(([0], np.cumsum(totals)[:-1]))
        bucket_totals = totals.reshape(256, 4).sum(axis=1)
        bucket_start = region_start[0::4]

        destination = np.full(256, OTHER_BUFFER[group.buffer])
        finished = (bucket_totals == 1) | ((group.digit == 3) & last_column) | all_equal
        destination[finished] = RESULT

        prefix_end = histogram_end + PREFIX_CYCLES
        open_pass = OpenPass(group.start, group.end)
        self.open_passes.append(open_pass)
        children = []
        for bucket in range(255, -1, -1):
            total = int(bucket_totals[bucket])
            if total == 0 or finished[bucket]:
                continue
            if group.digit == 3:
                child = Group(int(bucket_start[bucket]), total, group.column + 1, 0, int(destination[bucket]))
            else:
                child = Group(int(bucket_start[bucket]), total, group.column, group.digit + 1,
                              int(destination[bucket]))
            children.append(child)
        self._at(prefix_end, self._push_children, children)

        scatter_issue = max(prefix_end, self.flush_end)
        self._at(scatter_issue, self._scatter, group, digits, lanes, slot_key, region_start, totals,
                 bucket_start, bucket_totals, destination, open_pass)

    def _skip(self, histogram_end, child):
        # count-only clear before the next histogram pass
        self.log.append(("skip", histogram_end, child.buffer, child.start, child.count, child.column,
                         child.digit))
        self.radix_busy = False
        self.radix_free = histogram_end + CLEAR_CYCLES
        self._at(histogram_end, self._push_children, [child])

    def _push_children(self, now, children):
        for child in children:
            self._push(now, child)
        self._at(now, self._dispatch)

    def _scatter(self, now, group, digits, lanes, slot_key, region_start, totals, bucket_start,
                 bucket_totals, destination, open_pass):
        keys, row_ids, first_beat, last_beat = self._fetch(now, group, "scatter")
        if not np.array_equal((keys >> (24 - 8 * group.digit)) & 0xFF, digits):
            raise OrderingError("scatter pass read other keys than its histogram pass")

        # sorter beats already given the port go first, so the stream waits for them
        delay = max(0, self.port_cursor - first_beat)
        first_beat += delay
        self.stream_free += delay
        self.log[-1] = self.log[-1][:2] + (first_beat, last_beat + delay) + self.log[-1][4:]

        order = np.argsort(slot_key, kind="stable")
        sorted_key = slot_key[order]
        rank = np.empty(group.count, dtype=np.int64)
        rank[order] = np.arange(group.count) - np.searchsorted(sorted_key, sorted_key, side="left")
        pointer = region_start[slot_key] + rank

        per_beat, _ = queue_model.scatter_lines(digits, lanes, group.start)
        queue = queue_model.simulate_queue(per_beat, *QUEUE_SETTINGS)
        if queue["overflow"]:
            raise OrderingError("beat queue overflow")
        scatter_end = first_beat + queue["pass_cycles"] - 1 + LANE_LATENCY
        lines_accepted = scatter_end + queue["drain"]
        walk_end = lines_accepted + WALK_CYCLES
        self.port_busy.append((first_beat, lines_accepted))

        # open lines, flushed in pop order (ascending bucket) after the walk
        region_end = region_start + totals
        open_from = np.where((region_end & 3) != 0, np.maximum(region_end & ~3, region_start), region_end)
        is_open = pointer >= open_from[slot_key]
        open_per_bucket = ((totals > 0) & ((region_end & 3) != 0)).reshape(256, 4).sum(axis=1)
        flush_start = walk_end + 1
        flush_done = flush_start + np.cumsum(open_per_bucket)
        flush_total = int(open_per_bucket.sum())
        self.flush_end = flush_start + flush_total + 1
        self.port_busy.append((flush_start, self.flush_end))
        open_pass.flush_times = flush_done.astype(np.int64)
        open_pass.flush_ends = (bucket_start + bucket_totals).astype(np.int64)

        element_destination = destination[digits]
        for buffer in (BUFFER_A, BUFFER_B, RESULT):
            chosen = (element_destination == buffer) & ~is_open
            self._schedule_write(lines_accepted, buffer, pointer[chosen], row_ids[chosen], keys[chosen])
        for bucket in np.flatnonzero(open_per_bucket):
            chosen = is_open & (digits == bucket)
            buffer = int(destination[bucket])
            self._schedule_write(int(flush_done[bucket]), buffer, pointer[chosen], row_ids[chosen],
                                 keys[chosen])

        for bucket in np.flatnonzero(bucket_totals):
            self.log.append(("write", first_beat, int(flush_done[bucket]), int(destination[bucket]),
                             int(bucket_start[bucket]), int(bucket_totals[bucket]), "scatter"))
        self._check_pass_writes(group, pointer, element_destination)
        self.radix_busy = False
        self.radix_free = walk_end + 1
        self._at(walk_end + 1, self._dispatch)
        self._at(self.flush_end, self._dispatch)

    def _check_pass_writes(self, group, pointer, element_destination):
        # every index of a pass's destinations is written exactly once by that pass
        for buffer in (BUFFER_A, BUFFER_B, RESULT):
            written = pointer[element_destination == buffer]
            if len(np.unique(written)) != len(written):
                raise OrderingError("a pass writes one index twice")
        if len(np.unique(pointer)) != group.count or pointer.min() != group.start or pointer.max() != group.end - 1:
            raise OrderingError("a pass does not cover its range exactly")

    # insertion sorters

    def _port_slot(self, time):
        # sorter beats take the port only outside scatter and flush traffic
        slot = max(time, self.port_cursor)
        moved = True
        while moved:
            moved = False
            for first, last in self.port_busy:
                if first <= slot <= last:
                    slot = last + 1
                    moved = True
        self.port_cursor = slot + 1
        return slot

    def _start_sorter(self, now, index, group):
        self.sorter_groups += 1
        sorter = self.sorters[index]
        sorter.update(busy=True, start=group.start, end=group.end, write_end=1 << 62)
        keys, row_ids, first_beat, last_beat = self._fetch(now, group, "sorter")
        order = np.argsort(keys, kind="stable")
        keys = keys[order]
        row_ids = row_ids[order]
        loaded = max(first_beat + group.count, last_beat + 1)
        self._at(loaded, self._sorter_output, index, group, keys, row_ids)

    def _sorter_output(self, now, index, group, keys, row_ids):
        self.port_busy = [(first, last) for first, last in self.port_busy if last >= now]
        indices = np.arange(group.start, group.end, dtype=np.int64)
        lines = indices >> 2
        last_accept = now
        for line in np.unique(lines):
            ready = now + int(np.count_nonzero(lines <= line))
            last_accept = self._port_slot(ready)
        self._schedule_write(last_accept, RESULT, indices, row_ids, keys)
        self.log.append(("write", now, last_accept, RESULT, group.start, group.count, "sorter"))
        self.sorters[index]["write_end"] = last_accept + 1
        self._at(last_accept + 1, self._sorter_runs, index, group, keys)

    def _sorter_runs(self, now, index, group, keys):
        runs = []
        if group.column < self.columns - 1:
            position = 0
            while position < group.count:
                length = 1
                while position + length < group.count and keys[position + length] == keys[position]:
                    length += 1
                if length >= 2:
                    runs.append(Group(group.start + position, length, group.column + 1, 0, RESULT))
                position += length
        for run in runs:
            self._push(now, run)
            now += 1
        self.sorters[index]["busy"] = False
        self._at(now, self._dispatch)

    # results

    def check(self):
        if self.end != "SORTED" or self.rows == 0:
            return
        result = self.row_ids[RESULT]
        if not np.array_equal(np.sort(result), np.arange(self.rows)):
            raise OrderingError("result is not a permutation of the row IDs")
        order = np.lexsort(self.keys[::-1])
        expected = self.keys[:, order]
        got = self.keys[:, result]
        if not np.array_equal(expected, got):
            bad = int(np.flatnonzero((expected != got).any(axis=0))[0])
            raise OrderingError(f"result out of order at index {bad}")
        finished_keys = self.keys[:, result]
        if not np.any(finished_keys == self.result_keys, axis=0).all():
            raise OrderingError("result key bits hold no column's key of that row")

    def summary(self):
        return {
            "rows": self.rows, "columns": self.columns, "depth": self.depth, "end": self.end,
            "passes": self.passes, "sorter_groups": self.sorter_groups, "stack_peak": self.stack_peak,
            "fetches": self.fetches, "cycles": self.end_time,
        }


def load_keys_hex(path, columns):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {text!r}")
    if len(words) % columns:
        raise ValueError(f"{path}: {len(words)} words do not split into {columns} columns")
    return np.array(words, dtype=np.int64).reshape(columns, -1)


def write_result_hex(path, job):
    with open(path, "w") as handle:
        if job.end == "SORTED":
            for key, row_id in zip(job.result_keys, job.row_ids[RESULT]):
                handle.write(f"{int(key):08x}{int(row_id):08x}\n")


def write_log(path, job):
    with open(path, "w") as handle:
        for record in job.log:
            if record[0] == "fetch":
                _, time, first, last, buffer, start, count, column, digit, purpose = record
                word = descriptor_word(start, count, column, digit, buffer)
                handle.write(f"fetch {time} {word:016x} buffer {buffer} start {start} count {count} "
                             f"column {column} digit {digit} {purpose} beats {first}..{last}\n")
            elif record[0] == "write":
                _, first, last, buffer, start, count, kind = record
                handle.write(f"write {first}..{last} buffer {buffer} start {start} count {count} {kind}\n")
            else:
                _, time, buffer, start, count, column, digit = record
                handle.write(f"skip {time} buffer {buffer} start {start} count {count} "
                             f"next column {column} digit {digit}\n")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("keys", help="hex key words, one a line, column 0 rows first")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--result", help="expected result buffer, {key, row ID} in hex, one a line")
    parser.add_argument("--log", help="fetches and writes at the level of groups")
    args = parser.parse_args(argv)

    job = Job(load_keys_hex(args.keys, args.columns), depth=args.depth).run()
    job.check()
    if args.result:
        write_result_hex(args.result, job)
    if args.log:
        write_log(args.log, job)
    print(json.dumps(job.summary()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
