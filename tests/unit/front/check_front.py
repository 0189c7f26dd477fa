# Front end unit test

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import frontend  # noqa: E402

DEFAULT_DELAY = 40


class Cycle:
    __slots__ = ("rst", "mbist", "valid", "data", "request")

    def __init__(self, rst=0, mbist=0, valid=0, data=0, request=None):
        self.rst = rst
        self.mbist = mbist
        self.valid = valid
        self.data = data
        self.request = request


class Stream:
    def __init__(self, seed):
        self.cycles = []
        self.generator = random.Random(seed)

    def beat(self):
        word = self.generator.getrandbits(256)
        if self.generator.random() < 0.1:
            word = frontend.pack_beat([tuple(self.generator.choice((-128, 127, -33, -32, 31, 32, 0, -1))
                                             for _ in range(4)) for _ in range(8)])
        return word

    def reset(self, count):
        for _ in range(count):
            self.cycles.append(Cycle(rst=1))

    def request(self, enable, qam16, delay):
        self.cycles.append(Cycle(valid=1, data=self.beat(), request=(enable, qam16, delay)))

    def run(self, count, valid_probability=1.0, mbist=0):
        for _ in range(count):
            valid = 1 if self.generator.random() < valid_probability else 0
            self.cycles.append(Cycle(mbist=mbist, valid=valid, data=self.beat() if valid else 0))

    def gap(self, count):
        self.run(count, valid_probability=0.0)


def expected_log(lanes, cycles):
    read_cycles = 256 // lanes
    frame_cycles = read_cycles + 96
    lines = []
    lags = []

    # Emulated shadow registers, handshake and back-end port register
    track, qam16, delay = 0, 0, DEFAULT_DELAY
    pending = None
    cor_valid = 0

    # Corrections and the next effect point
    effect_at = None
    in_force = 0
    issued = 0

    # Input register
    beat_valid = 0
    beat_word = 0

    # Frame and capture state
    running = False
    waiting = False
    frame_at = 0
    span_at = None
    read_slot = 0
    write_slot = 0
    frame_lag = 0
    frame_stats = None
    capture_open = True
    tag_due = True
    beats = []
    tag = 0
    ready = None

    for c, cycle in enumerate(cycles):
        if cycle.request is not None:
            pending = cycle.request
        fc = c - frame_at if running else None
        frame_start = running and fc == 0
        last_read = running and fc == read_cycles - 1
        cor_strobe = running and fc == frame_cycles - 2
        stat_valid = running and fc == read_cycles + 8
        load_window = (not running) or fc == frame_cycles - 1
        tracking = track and not cycle.mbist
        waiting_shown = waiting and not cycle.mbist
        cfg_load = pending is not None and load_window
        effect_now = effect_at == c

        # Open the capture span or the first window
        if running and span_at == c:
            capture_open = True
            beats = []
            tag = (in_force + effect_now) % 4
        if tag_due:
            tag = (in_force + effect_now) % 4
            tag_due = False

        # Restart at an effect point, then take the beat
        if capture_open and effect_now:
            beats = []
            tag = (in_force + 1) % 4
        ram_text = ""
        complete = False
        if beat_valid and capture_open and tracking and not cycle.rst:
            ram_text = "w%d" % (write_slot * 32 + len(beats))
            beats.append(beat_word)
            complete = len(beats) == 32

        # Read the window of the running frame
        if running and fc < read_cycles:
            if lanes == 8:
                ram_text += "r%02x:%d" % (0xFF, read_slot * 32 + fc)
            else:
                ram_text += "r%02x:%d" % (0x0F if fc % 2 == 0 else 0xF0, read_slot * 32 + fc // 2)

        stat_text = ""
        if stat_valid:
            stat_text = " lag=%d " % frame_lag + " ".join(str(frame_stats[k]) for k in frontend.STAT_NAMES)
        flags = "%d%d%d%d %d%d%d" % (frame_start, last_read, cor_strobe, stat_valid, load_window, tracking, waiting_shown)
        lines.append("%d %s %s%s" % (c, flags, ram_text, stat_text))

        # Step the input register and the correction counters
        beat_valid = cycle.valid and not cycle.rst
        beat_word = cycle.data
        in_force += effect_now
        issued += cor_valid
        if cor_valid:
            effect_at = c + delay + 1
        elif effect_now:
            effect_at = None
        cor_valid = 0 if cycle.rst else int(cor_strobe)

        # Step the frame
        if cycle.rst or cycle.mbist or cfg_load:
            running = False
            waiting = False
            capture_open = True
            tag_due = True
            beats = []
            ready = None
            write_slot = 0
        else:
            begin = None
            if not running:
                if complete:
                    begin = (beats, tag)
            elif fc == frame_cycles - 1:
                if ready is not None:
                    begin = ready
                elif complete:
                    begin = (beats, tag)
                else:
                    running = False
                    waiting = True
            elif complete:
                ready = (beats, tag)
                capture_open = False
                beats = []
            if begin is not None:
                frame_at = c + 1
                running = True
                waiting = False
                read_slot = write_slot
                write_slot = (write_slot + 1) % 8
                capture_open = False
                beats = []
                ready = None
                frame_lag = (issued - begin[1]) % 4
                lags.append(frame_lag)
                frame_stats = frontend.window_stats(begin[0], bool(qam16))
                offset = effect_at - frame_at if effect_at is not None and effect_at >= frame_at else None
                if offset is not None and frame_cycles - 31 <= offset <= frame_cycles - 1:
                    span_at = frame_at + offset - 32
                else:
                    span_at = frame_at + frame_cycles - 32

        # Load the configuration or reset
        if cfg_load:
            track, qam16, delay = pending
            pending = None
        if cycle.rst:
            track, qam16, delay = 0, 0, DEFAULT_DELAY
            pending = None
            in_force = 0
            issued = 0
            effect_at = None
    return lines, lags


def scenarios(lanes):
    frame_cycles = 256 // lanes + 96
    result = []

    # Continuous streams at several apply delays
    for delay in (0, 1, 16, frame_cycles - 64, frame_cycles - 33, frame_cycles - 32, frame_cycles - 31,
                  frame_cycles - 2, frame_cycles - 1):
        stream = Stream(1000 + delay)
        stream.reset(20)
        stream.gap(5)
        stream.request(1, delay & 1, delay)
        stream.run(8 * frame_cycles)
        result.append(("continuous delay %d" % delay, stream))

    # Random gaps and long gaps across effect points
    for seed in range(6):
        stream = Stream(2000 + seed)
        generator = stream.generator
        delay = generator.choice((5, 40, frame_cycles - 40, frame_cycles - 20, frame_cycles - 1))
        stream.reset(20)
        stream.request(1, seed & 1, delay)
        for _ in range(10):
            stream.run(generator.randint(50, 300), valid_probability=generator.choice((0.5, 0.8, 0.95)))
            stream.gap(generator.randint(1, 120))
        result.append(("gaps seed %d delay %d" % (seed, delay), stream))

    # Configuration loads while running, stopped and waiting
    for seed in range(4):
        stream = Stream(3000 + seed)
        generator = stream.generator
        stream.reset(20)
        stream.request(1, 0, 16)
        for _ in range(10):
            stream.run(generator.randint(20, 400), valid_probability=generator.choice((0.7, 1.0)))
            if generator.random() < 0.3:
                stream.gap(generator.randint(10, 80))
            enable = 0 if generator.random() < 0.25 else 1
            stream.request(enable, generator.randint(0, 1), generator.randint(0, frame_cycles - 1))
        stream.run(4 * frame_cycles)
        result.append(("loads seed %d" % seed, stream))

    # MBIST runs at chosen points of the frame
    for seed in range(3):
        stream = Stream(4000 + seed)
        generator = stream.generator
        stream.reset(20)
        stream.request(1, 1, frame_cycles - 10)
        for _ in range(6):
            stream.run(generator.randint(30, 500), valid_probability=generator.choice((0.8, 1.0)))
            stream.run(generator.randint(1, 40), mbist=1)
        stream.run(4 * frame_cycles)
        result.append(("mbist seed %d" % seed, stream))

    # Core reset in mid-stream
    stream = Stream(5000)
    stream.reset(20)
    stream.request(1, 0, 30)
    stream.run(3 * frame_cycles + 17)
    stream.reset(16)
    stream.run(50)
    stream.request(1, 1, frame_cycles - 5)
    stream.run(5 * frame_cycles)
    result.append(("core reset", stream))
    return result


def write_stimulus(path, cycles):
    with open(path, "w") as handle:
        for cycle in cycles:
            enable, qam16, delay = cycle.request if cycle.request is not None else (0, 0, 0)
            handle.write("%x %x %x %x %x %x %02x %064x\n" % (cycle.rst, cycle.mbist, cycle.valid,
                                                          cycle.request is not None, enable, qam16, delay,
                                                          cycle.data))


def compare(name, expected, got):
    failures = 0
    for line_expected, line_got in zip(expected, got):
        if line_expected != line_got:
            failures += 1
            if failures <= 5:
                print("  %s mismatch\n    expected: %s\n    got:      %s" % (name, line_expected, line_got))
    if len(expected) != len(got):
        print("  %s: expected %d log lines, got %d" % (name, len(expected), len(got)))
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--inject", action="store_true", help="corrupt one beat seen by the reference")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    failed = 0
    lags_seen = set()
    cases = scenarios(arguments.lanes)
    if arguments.inject:
        cases = cases[2:3]
    for name, stream in cases:
        stimulus_path = os.path.join(arguments.work, "stim.hex")
        log_path = os.path.join(arguments.work, "log.txt")
        write_stimulus(stimulus_path, stream.cycles)
        if os.path.exists(log_path):
            os.remove(log_path)
        run = subprocess.run([arguments.binary, "+stim=" + stimulus_path, "+log=" + log_path],
                             capture_output=True, text=True, timeout=600)
        reference_cycles = stream.cycles
        if arguments.inject:
            reference_cycles = list(stream.cycles)
            position = 40 + 256 // arguments.lanes + 96
            corrupted = reference_cycles[position]
            reference_cycles[position] = Cycle(corrupted.rst, corrupted.mbist, corrupted.valid,
                                               corrupted.data ^ (1 << 77), corrupted.request)
        expected, lags = expected_log(arguments.lanes, reference_cycles)
        lags_seen.update(lags)
        got = []
        if os.path.exists(log_path):
            with open(log_path) as handle:
                got = [line.rstrip("\n") for line in handle]
        problems = compare(name, expected, got)
        if run.returncode != 0 or "FAIL" in run.stdout:
            print(run.stdout.strip())
            print(run.stderr.strip())
            problems += 1
        waits = sum(1 for line in expected if line.split()[2].endswith("1"))
        lag_counts = "/".join(str(lags.count(value)) for value in range(3))
        status = "ok" if problems == 0 else "FAILED (%d)" % problems
        print("lanes %d  %-28s %6d cycles %3d frames  lags %-8s %4d wait cycles  %s"
              % (arguments.lanes, name, len(expected), len(lags), lag_counts, waits, status), flush=True)
        failed += problems != 0

    # Require every lag value to occur
    if not arguments.inject and lags_seen != {0, 1, 2}:
        print("lanes %d: lags seen %s, expected 0, 1 and 2" % (arguments.lanes, sorted(lags_seen)))
        failed += 1
    print("lanes %d: %s" % (arguments.lanes, "PASS" if failed == 0 else "FAIL in %d scenarios" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
