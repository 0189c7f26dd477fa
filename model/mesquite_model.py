# Mesquite-PPT reference model

import os
import sys
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import backend
import frontend

BEATS = 32
SLOTS = 8
LATENCY = 96
LOG_DEPTH = 256
IDENTITY = 1024 | 1024 << 72


@dataclass
class Configuration:
    enable: int = 0
    qam16: int = 0
    log_arm: int = 0
    apply_delay: int = 40
    q_angle: int = backend.DEFAULT_Q_ANGLE
    q_phase: int = backend.DEFAULT_Q_PHASE
    r_meas: int = backend.DEFAULT_R_MEAS
    threshold: int = 0xFFFF
    post_count: int = 16

    @classmethod
    def from_registers(cls, control, apply_delay, noise_q, noise_r, trigger):
        return cls(enable=control & 1, qam16=control >> 1 & 1, log_arm=control >> 2 & 1,
                   apply_delay=apply_delay & 0xFF, q_angle=noise_q & 0xFFFF,
                   q_phase=noise_q >> 16 & 0xFFFF, r_meas=noise_r & 0xFFFF,
                   threshold=trigger & 0xFFFF, post_count=trigger >> 16 & 0xFF)

    def registers(self):
        return {"control": self.enable | self.qam16 << 1 | self.log_arm << 2,
                "apply_delay": self.apply_delay,
                "noise_q": self.q_angle | self.q_phase << 16,
                "noise_r": self.r_meas,
                "trigger": self.threshold | self.post_count << 16}


@dataclass
class Window:
    span_start: int
    slot: int
    tag: int = 0
    active: bool = False
    beats: list = field(default_factory=list)
    first_write: int = -1
    last_write: int = -1
    restarts: int = 0

    @property
    def complete(self):
        return len(self.beats) == BEATS


@dataclass
class Update:
    index: int
    frame_start: int
    cor_cycle: int
    wait: int
    slot: int
    tag: int
    lag: int
    first_write: int
    last_write: int
    restarts: int
    stats: dict
    result: dict
    logged: bool = False


@dataclass
class Outputs:
    cor_valid: int
    cor_data: int
    ph_valid: int
    ph_data: int


class Mesquite:
    def __init__(self, lanes=8, start_cycle=0):
        if lanes not in (4, 8):
            raise ValueError("LANES is 8 or 4, not %d" % lanes)
        self.lanes = lanes
        self.reads = 256 // lanes
        self.period = self.reads + LATENCY
        self.now = start_cycle

        # Core reset state
        self.tracker = backend.Tracker()
        self.tracker.reset()
        self.shadow = Configuration()
        self.tracker.configure(self.shadow.q_angle, self.shadow.q_phase, self.shadow.r_meas)
        self.transfer = None
        self.loads = 0
        self.input_valid = 0
        self.input_data = 0
        self.tracking = False
        self.frame_start = None
        self.waiting = False
        self.window = None
        self.next_slot = 0
        self.next_frame = None
        self.pending_result = None
        self.pending_update = None
        self.forced = 0
        self.issued = 0
        self.effect_points = []
        self.cor_data = IDENTITY
        self.ph_data = 0
        self.updates = []
        self.frames_since_start = 0
        self.log = {}
        self.log_entries = 0
        self.log_armed = False
        self.triggered = False
        self.frozen = False
        self.trigger_entry = 0
        self.post_remaining = 0
        self.mbist_running = False

    # Reset the core alone
    # The log SRAMs are not cleared by a reset, so the model keeps their contents.
    def core_reset(self):
        log = self.log
        self.__init__(self.lanes, self.now)
        self.log = log

    # Hold a transfer until the first cycle that may load it
    def request(self, configuration):
        self.transfer = replace(configuration)

    # Start or end an MBIST run
    def mbist(self, running):
        self.mbist_running = running
        if running:
            self._clear_trigger()

    def log_status(self):
        return (int(self.triggered) | int(self.frozen) << 1 | self.trigger_entry << 8
                | (self.log_entries & 0xFFFF) << 16)

    # Work out cycle `now` and return its port outputs
    def evaluate(self):
        now = self.now
        period = self.period

        # Start a frame
        if self.next_frame == now:
            self._start_frame(now)
        frame_cycle = None
        if self.frame_start is not None and not self.waiting:
            frame_cycle = now - self.frame_start

        # Issue the correction of the frame
        cor_valid = 0
        if frame_cycle == period - 1:
            cor_valid = 1
            self.cor_data = self.pending_result["cor_data"]
            self.ph_data = self.pending_result["ph_data"]
            self.pending_update.cor_cycle = now
            self.effect_points.append(now + self.shadow.apply_delay + 1)
            self._write_log(self.pending_update)

        # Take an effect point
        if self.effect_points and self.effect_points[0] == now:
            self.effect_points.pop(0)
            self.forced = (self.forced + 1) % 4
            if self.window is not None and self.window.active and not self.window.complete:
                self._restart_window(now)

        # Load a pending configuration
        if self.transfer is not None and self._load_allowed(frame_cycle):
            self._load(now)

        # Hold the trigger cleared and disarmed while MBIST runs, whatever loads meanwhile
        if self.mbist_running:
            self._clear_trigger()

        # Capture the beat of this write cycle
        window = self.window
        if window is not None and not window.active and now >= window.span_start:
            window.active = True
            window.tag = self.forced
        if window is not None and window.active and not window.complete and self.input_valid:
            if frame_cycle is not None and frame_cycle < self.reads:
                raise AssertionError("capture write in read cycle %d at cycle %d" % (frame_cycle, now))
            if not window.beats:
                window.first_write = now
            window.beats.append(self.input_data)
            if window.complete:
                window.last_write = now

        # Decide the frame boundary
        boundary = frame_cycle == period - 1 or self.waiting
        if self.tracking and self.frame_start is None and window is not None:
            boundary = True
        if boundary and self.tracking and self.next_frame is None:
            if window is not None and window.complete:
                self.next_frame = now + 1
                self.waiting = False
            elif self.frame_start is not None:
                self.waiting = True

        # Count the issued correction from the next cycle on
        if cor_valid:
            self.issued = (self.issued + 1) % 4
        return Outputs(cor_valid, self.cor_data, cor_valid, self.ph_data)

    # Sample the inputs driven in cycle `now` at the next edge
    def clock(self, sym_valid, sym_data):
        self.input_valid = 1 if sym_valid else 0
        self.input_data = sym_data if sym_valid else 0
        self.now += 1

    # Frames

    def _start_frame(self, now):
        period = self.period
        window = self.window
        self.next_frame = None
        previous = self.frame_start
        wait = 0
        if previous is not None and self.frames_since_start:
            wait = now - (previous + period)
        self.frame_start = now
        self.waiting = False
        self.frames_since_start += 1
        self.next_slot = (window.slot + 1) % SLOTS

        # Run the filter on the captured window
        lag = (self.issued - window.tag) % 4
        if lag > 2:
            raise AssertionError("lag %d at cycle %d" % (lag, now))
        stats = frontend.window_stats(window.beats, self.shadow.qam16)
        self.tracker.predict()
        result = self.tracker.update(stats, lag)
        self.pending_result = result
        self.pending_update = Update(len(self.updates), now, -1, wait, window.slot, window.tag,
                                     lag, window.first_write, window.last_write, window.restarts,
                                     stats, result)
        self.updates.append(self.pending_update)

        # Place the capture span of the next window
        start = period - BEATS
        for point in self.effect_points:
            if point >= now:
                offset = point - now
                if period - 31 <= offset <= period - 1:
                    start = offset - BEATS
                break
        self.window = Window(span_start=now + start, slot=self.next_slot)

    def _restart_window(self, now):
        window = self.window
        window.beats = []
        window.first_write = -1
        window.last_write = -1
        window.tag = self.forced
        window.span_start = now
        window.restarts += 1

    # Configuration

    def _load_allowed(self, frame_cycle):
        if not self.tracking:
            return True
        if frame_cycle == self.period - 1:
            return True
        if self.waiting:
            return True
        return self.frame_start is None and self.next_frame is None

    def _load(self, now):
        self.shadow = self.transfer
        self.transfer = None
        self.loads = (self.loads + 1) % 256
        self.shadow.apply_delay = min(self.shadow.apply_delay, self.period - 1)
        self.tracker.configure(self.shadow.q_angle, self.shadow.q_phase, self.shadow.r_meas)

        # Clear the trigger only on a rising LOG_ARM
        # A load with LOG_ARM held at 1 keeps a fired or frozen trigger, so re-arming takes a load with 0 first.
        if self.shadow.log_arm and not self.log_armed:
            self.triggered = False
            self.frozen = False
        self.log_armed = bool(self.shadow.log_arm)

        # Restart or stop tracking
        self.waiting = False
        self.frame_start = None
        self.next_frame = None
        self.frames_since_start = 0
        slot = self.next_slot if self.window is None else self.window.slot
        if self.shadow.enable:
            self.tracking = True
            self.window = Window(span_start=now + 1, slot=slot)
        else:
            self.tracking = False
            self.window = None
            self.next_slot = slot

    # Posterior log

    def _clear_trigger(self):
        self.log_armed = False
        self.triggered = False
        self.frozen = False

    def _write_log(self, update):
        entry = update.result["log_entry"]
        address = (entry >> 112) % LOG_DEPTH
        if self.frozen:
            return
        self.log[address] = entry
        self.log_entries = min(self.log_entries + 1, 0xFFFF)
        update.logged = True
        if self.triggered:
            self.post_remaining -= 1
            if self.post_remaining <= 0:
                self.frozen = True
        elif self.log_armed and update.result["m_metric"] > self.shadow.threshold:
            self.triggered = True
            self.trigger_entry = address
            self.post_remaining = self.shadow.post_count
            if self.post_remaining == 0:
                self.frozen = True


# Fabric registers
# Every write sends all five registers to the core, and a write while a transfer waits replaces it,
# so that values written between two loads may never reach the core.
class Fabric:
    def __init__(self, core, configuration=None):
        self.core = core
        self.registers = Configuration() if configuration is None else replace(configuration)
        self.rearm_after = None
        self.core.request(self.registers)

    def write(self, **fields):
        self.registers = replace(self.registers, **fields)
        self.core.request(self.registers)

    # Reset the fabric alone
    # CONTROL returns to 0, and the automatic transfer loads LOG_ARM = 0, which disarms and keeps a frozen log.
    def reset(self):
        self.registers = Configuration()
        self.rearm_after = None
        self.core.request(self.registers)

    # Reset the core alone, after which the fabric sends its registers again by itself
    def core_reset(self):
        self.core.core_reset()
        self.core.request(self.registers)

    # Bring back the software configuration after a fabric reset with LOG_ARM = 0
    # Restoring LOG_ARM = 1 with ENABLE would be a rising LOG_ARM, which clears a frozen log before it is read.
    def restore(self, configuration):
        self.registers = replace(configuration, log_arm=0)
        self.core.request(self.registers)

    # Re-arm the trigger: load LOG_ARM = 0, and write LOG_ARM = 1 once the core has loaded it
    # A 0 and a 1 that reach the core as one load with 1 would keep the trigger as it is.
    def rearm(self):
        self.write(log_arm=0)
        self.rearm_after = self.core.loads

    # Take the next step of a re-arm in progress
    def step(self):
        if self.rearm_after is not None and self.core.loads != self.rearm_after:
            self.rearm_after = None
            self.write(log_arm=1)


# Closed loop with the equalizer emulation
# Each entry of actions is called with the model and the fabric before the cycle that it names.

def run_stream(lanes, configuration, valid, raw, tail=None, actions=None):
    import environment

    model = Mesquite(lanes, start_cycle=-2)
    fabric = Fabric(model, configuration)
    equalizer = environment.Equalizer(min(configuration.apply_delay, model.period - 1))
    lines = len(raw)
    end = lines + (tail if tail is not None else 3 * model.period)
    driven = []
    actions = actions or {}
    while model.now < end:
        now = model.now
        if now in actions:
            actions[now](model, fabric)
        outputs = model.evaluate()
        fabric.step()
        if outputs.cor_valid:
            equalizer.correction(now, outputs.cor_data)
        if 0 <= now < lines and valid[now]:
            word = equalizer.output(now, raw[now])
            model.clock(1, word)
        else:
            model.clock(0, 0)
    return model
