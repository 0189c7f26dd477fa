# Reference model self-check

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import environment
import gen_cases
import mesquite_model

MAX_LINES = 3500


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print("  FAIL %s" % message, flush=True)
        return condition


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_stream(path):
    valid = []
    raw = []
    with open(path) as handle:
        for line in handle.read().split():
            if len(line) != 65:
                raise ValueError("%s: line of %d digits" % (path, len(line)))
            valid.append(int(line[0], 16))
            raw.append(int(line[1:], 16))
    return valid, raw


# Timing rules on short streams

def continuous_run(lanes, delay, lines=1200, enable_at=None):
    config = mesquite_model.Configuration(enable=1, apply_delay=delay)
    raw = [int("20" * 32, 16)] * lines
    return mesquite_model.run_stream(lanes, config, [1] * lines, raw)


def check_timing(checker):
    print("timing rules on short continuous streams", flush=True)
    for lanes in (8, 4):
        period = 256 // lanes + 96
        for delay in (0, 16, period - 32, period - 31, period - 1, 255):
            model = continuous_run(lanes, delay)
            used = min(delay, period - 1)
            late = period - 31 <= used <= period - 1
            updates = model.updates
            label = "l%d D=%d" % (lanes, delay)
            checker.expect(len(updates) >= 6, "%s: %d updates" % (label, len(updates)))
            for n, update in enumerate(updates):
                frame_start = 33 + n * period
                checker.expect(update.frame_start == frame_start,
                               "%s update %d: frame start %d, expected %d"
                               % (label, n, update.frame_start, frame_start))
                checker.expect(update.cor_cycle in (-1, frame_start + period - 1),
                               "%s update %d: cor_valid in cycle %d" % (label, n, update.cor_cycle))
                if n == 0:
                    first_line, lag = 0, 0
                elif n == 1 or not late:
                    first_line, lag = n * period, 1
                else:
                    first_line, lag = (n - 1) * period + used, 2
                checker.expect(update.first_write - 1 == first_line and update.lag == lag,
                               "%s update %d: window from line %d lag %d, expected %d lag %d"
                               % (label, n, update.first_write - 1, update.lag, first_line, lag))
                checker.expect(update.slot == n % 8, "%s update %d: slot %d" % (label, n, update.slot))

    # Stop at a frame boundary and restart with a new delay
    print("configuration loads while running", flush=True)
    lanes = 8
    period = 128
    config = mesquite_model.Configuration(enable=1, apply_delay=16)
    model = mesquite_model.Mesquite(lanes, start_cycle=-2)
    model.request(config)
    equalizer = environment.Equalizer(16)
    pulses = []
    word = int("20" * 32, 16)
    while model.now < 1400:
        now = model.now
        if now == 300:
            model.request(mesquite_model.Configuration(enable=0))
        if now == 700:
            model.request(mesquite_model.Configuration(enable=1, apply_delay=100))
        outputs = model.evaluate()
        if outputs.cor_valid:
            pulses.append(now)
            equalizer.correction(now, outputs.cor_data)
        model.clock(1 if now >= 0 else 0, equalizer.output(now, word))

    # Loads at 416 (frame cycle T-1, after the request at 300) and 700 (stopped)
    expected = [160, 288, 416, 700 + 33 + 127, 700 + 33 + 127 + 128]
    checker.expect(pulses[:5] == expected, "cor_valid cycles %s, expected %s" % (pulses[:5], expected))
    checker.expect(model.loads == 3, "loads %d, expected 3" % model.loads)
    restarted = model.updates[3]
    checker.expect(restarted.first_write == 701 and restarted.lag == 0,
                   "window after the restart starts at write cycle %d lag %d"
                   % (restarted.first_write, restarted.lag))


# Cases on disk

def check_case(checker, case, lanes, folder, tolerance_override):
    target = os.path.join(folder, case.name, "l%d" % lanes)
    print("case %s, %d lanes" % (case.name, lanes), flush=True)
    params = read_hex(os.path.join(target, "params.hex"))
    valid, raw = read_stream(os.path.join(target, "stream.hex"))
    expect = read_hex(os.path.join(target, "expect.hex"))
    truth = read_hex(os.path.join(target, "truth.hex"))
    log = read_hex(os.path.join(target, "log.hex"))
    cycles = read_hex(os.path.join(target, "cycles.hex"))
    period = 256 // lanes + 96

    # Rerun the model from the files
    checker.expect(params[0] == lanes, "LANES %d" % params[0])
    checker.expect(len(raw) == params[6] and len(raw) <= MAX_LINES,
                   "%d stream lines, params say %d" % (len(raw), params[6]))
    config = mesquite_model.Configuration.from_registers(params[2], params[1], params[3],
                                                         params[4], params[5])
    model = mesquite_model.run_stream(lanes, config, valid, raw)
    updates = model.updates
    count = params[7]
    checker.expect(len(updates) == count and len(expect) == count and len(truth) == count
                   and len(log) == count and len(cycles) == count,
                   "update counts: model %d, params %d, files %d %d %d %d"
                   % (len(updates), count, len(expect), len(truth), len(log), len(cycles)))
    for n, update in enumerate(updates[:count]):
        word = update.result["ph_data"] << 96 | update.result["cor_data"]
        checker.expect(n < len(expect) and word == expect[n], "expect line %d differs" % n)
        checker.expect(n < len(log) and update.result["log_entry"] == log[n], "log line %d differs" % n)
        checker.expect(n < len(cycles) and update.cor_cycle == cycles[n], "cycle line %d differs" % n)
    checker.expect(model.log_status() == params[10],
                   "LOG_STATUS %08x, params say %08x" % (model.log_status(), params[10]))

    # Check the tracking against the truth
    tolerance = params[8] if tolerance_override is None else tolerance_override
    worst = 0.0
    for n in range(params[9], min(count, len(expect), len(truth))):
        error = environment.tracking_error(expect[n] & ((1 << 96) - 1), truth[n])
        worst = max(worst, error)
        checker.expect(error <= tolerance, "update %d: tracking error %.1f over %d" % (n, error, tolerance))
    print("  %d lines, %d updates, worst tracking error %.1f, tolerance %d"
          % (len(raw), count, worst, tolerance), flush=True)

    # Check the timing that the case is there for
    gaps = [b.cor_cycle - a.cor_cycle for a, b in zip(updates, updates[1:])]
    if case.continuous:
        checker.expect(all(gap == period for gap in gaps),
                       "update_cycles not %d throughout: %s" % (period, sorted(set(gaps))))
        print("  update_cycles %d" % period, flush=True)
    if case.expected_lag is not None:
        lags = sorted(set(update.lag for update in updates[2:]))
        checker.expect(lags == [case.expected_lag], "lags %s, expected %d" % (lags, case.expected_lag))
        print("  lag %s from update 2 on" % lags, flush=True)
    if not case.continuous:
        waits = [update.wait for update in updates if update.wait > 0]
        restarts = [update.index for update in updates if update.restarts > 0]
        zero_lag = [update.index for update in updates[1:] if update.lag == 0]
        checker.expect(len(waits) >= 2 and restarts and zero_lag,
                       "waits %s, restarted windows %s, lag 0 windows %s" % (waits, restarts, zero_lag))
        print("  waits %s, restarted windows %s, lag 0 windows %s" % (waits, restarts, zero_lag),
              flush=True)
    if case.log_arm:
        triggered = params[10] & 1
        frozen = params[10] >> 1 & 1
        entry = params[10] >> 8 & 0xFF
        metrics = [update.result["m_metric"] for update in updates]
        quiet = max(metrics[:entry]) if entry else 0
        checker.expect(triggered and frozen and entry > params[9] and quiet <= case.threshold,
                       "trigger: triggered %d frozen %d entry %d, largest earlier M %d"
                       % (triggered, frozen, entry, quiet))
        print("  trigger at entry %d (M %d against THRESHOLD %d, largest earlier M %d)"
              % (entry, metrics[entry], case.threshold, quiet), flush=True)


# Trigger rules on the transient case, with loads and resets at chosen cycles

def log_fields(status):
    return "TRIGGERED %d FROZEN %d TRIGGER_ENTRY %d ENTRIES %d" % (
        status & 1, status >> 1 & 1, status >> 8 & 0xFF, status >> 16)


def check_trigger_rules(checker, folder):
    case = gen_cases.case_by_name("transient")
    for lanes in gen_cases.LANE_COUNTS:
        target = os.path.join(folder, case.name, "l%d" % lanes)
        print("trigger rules on case %s, %d lanes" % (case.name, lanes), flush=True)
        params = read_hex(os.path.join(target, "params.hex"))
        valid, raw = read_stream(os.path.join(target, "stream.hex"))
        config = mesquite_model.Configuration.from_registers(params[2], params[1], params[3],
                                                             params[4], params[5])
        period = 256 // lanes + 96
        lines = len(raw)
        after = lines + 2 * period
        tail = 6 * period
        frozen = params[10]
        cleared = frozen & ~3
        base = mesquite_model.run_stream(lanes, config, valid, raw, tail)
        trigger = frozen >> 8 & 0xFF
        checker.expect(frozen & 3 == 3 and base.log_status() == frozen,
                       "l%d: the case ends with %s" % (lanes, log_fields(base.log_status())))
        seen = {}

        def run(actions):
            return mesquite_model.run_stream(lanes, config, valid, raw, tail, actions)

        def note(name):
            return lambda model, fabric: seen.__setitem__(name, (model.log_status(), model.log_armed, dict(model.log)))

        def expect_status(name, model, expected, armed):
            checker.expect(model.log_status() == expected and model.log_armed == armed,
                           "l%d %s: %s, armed %d, expected %s, armed %d"
                           % (lanes, name, log_fields(model.log_status()), model.log_armed,
                              log_fields(expected), armed))

        # Keep a frozen log over a load with LOG_ARM held at 1
        model = run({after: lambda model, fabric: fabric.write(q_angle=config.q_angle ^ 0x55)})
        expect_status("NOISE_Q written over LOG_ARM = 1", model, frozen, True)
        checker.expect(model.loads == 2 and model.log == base.log, "l%d: the load changed the log" % lanes)

        # Re-arm with 0 and then 1, and keep the trigger when both reach the core as one load
        model = run({after: lambda model, fabric: fabric.rearm()})
        expect_status("re-armed", model, cleared, True)
        checker.expect(model.loads == 3, "l%d: re-arming took %d loads, expected 2" % (lanes, model.loads - 1))
        model = run({after: lambda model, fabric: (fabric.write(log_arm=0), fabric.write(log_arm=1))})
        expect_status("0 and 1 as one load", model, frozen, True)

        # Load in the cor_valid cycle of the triggering update, with LOG_ARM 1 and then 0
        load_cycle = base.updates[trigger - 1].cor_cycle + 1
        for arm in (1, 0):
            model = run({load_cycle: lambda model, fabric, arm=arm: fabric.write(log_arm=arm)})
            updates = model.updates
            gaps = [updates[n + 1].cor_cycle - updates[n].cor_cycle for n in (trigger - 1, trigger)]
            checker.expect(gaps == [period, period + config.apply_delay + 32],
                           "l%d LOG_ARM %d: updates %d to %d are %s cycles apart, expected %d and %d"
                           % (lanes, arm, trigger - 1, trigger + 1, gaps, period, period + config.apply_delay + 32))
            expect_status("load with LOG_ARM %d beside the trigger" % arm, model, frozen, bool(arm))
            same = all(model.log[address] == base.log[address] for address in range(trigger + 1))
            checker.expect(same, "l%d LOG_ARM %d: entries 0 to %d differ from the case" % (lanes, arm, trigger))

        # Restore after a fabric reset with LOG_ARM = 0, read, then re-arm
        seen.clear()
        model = run({after: lambda model, fabric: fabric.reset(),
                     after + 100: note("reset"),
                     after + 101: lambda model, fabric: fabric.restore(config),
                     after + 200: note("restored"),
                     after + 201: lambda model, fabric: fabric.rearm()})
        for name in ("reset", "restored"):
            status, armed, log = seen[name]
            checker.expect(status == frozen and not armed and log == base.log,
                           "l%d after the fabric %s: %s, armed %d" % (lanes, name, log_fields(status), armed))
        expect_status("re-armed after the fabric reset", model, cleared, True)
        model = run({after: lambda model, fabric: fabric.reset(),
                     after + 101: lambda model, fabric: fabric.write(**vars(config))})
        expect_status("ENABLE and LOG_ARM restored together", model, cleared, True)

        # Arm from the automatic transfer after a core reset
        model = run({after: lambda model, fabric: fabric.core_reset()})
        expect_status("core reset", model, 0, True)
        checker.expect(model.log == base.log, "l%d: the core reset changed the log" % lanes)

        # Clear and disarm during MBIST, also over a load, and arm on the next LOG_ARM = 1
        seen.clear()
        model = run({after: lambda model, fabric: model.mbist(True),
                     after + 10: lambda model, fabric: fabric.write(r_meas=config.r_meas + 1),
                     after + 100: note("during"),
                     after + 101: lambda model, fabric: model.mbist(False),
                     after + 200: note("after"),
                     after + 201: lambda model, fabric: fabric.write(r_meas=config.r_meas)})
        for name in ("during", "after"):
            status, armed, log = seen[name]
            checker.expect(status == cleared and not armed,
                           "l%d %s MBIST: %s, armed %d" % (lanes, name, log_fields(status), armed))
        expect_status("load with LOG_ARM = 1 after MBIST", model, cleared, True)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and its cases")
    parser.add_argument("--cases", default=gen_cases.CASE_FOLDER)
    parser.add_argument("--tolerance", type=int, help="replace every case tolerance")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    checker = Checker()

    check_timing(checker)
    if not arguments.names or "transient" in arguments.names:
        check_trigger_rules(checker, arguments.cases)
    names = arguments.names or [case.name for case in gen_cases.CASES]
    for name in names:
        case = gen_cases.case_by_name(name)
        for lanes in gen_cases.LANE_COUNTS:
            try:
                check_case(checker, case, lanes, arguments.cases, arguments.tolerance)
            except (OSError, ValueError, IndexError) as error:
                checker.expect(False, "%s l%d cannot be checked: %s" % (name, lanes, error))

    if checker.failures or not checker.checks:
        print("FAIL %d of %d checks" % (checker.failures, checker.checks))
        sys.exit(1)
    print("PASS %d checks" % checker.checks)


if __name__ == "__main__":
    main()
