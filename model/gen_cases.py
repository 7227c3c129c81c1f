import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edi_model
from edi_model import config_beat, pixel_beat, reserved_beat, status_beat


GENERATOR = "model/gen_cases.py"
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "edi_pkg.sv")

FRAME_WIDTH = 0x00
FRAME_HEIGHT = 0x01
POLY_C0 = 0x02
COND_SHIFT = 0x03
BLEND_SLOPE = 0x04
CONTROL = 0x05
COUNTER_CLEAR = 0x06

# Edge directions as (cos, sin) scaled by 256, every 15 degrees from 0 to 165.
DIRECTIONS = [(256, 0), (247, 66), (222, 128), (181, 181), (128, 222), (66, 247),
              (0, 256), (-66, 247), (-128, 222), (-181, 181), (-222, 128), (-247, 66)]


class Random:
    """Xorshift32, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF or 1

    def next(self):
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return state

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)


# TEST IMAGES

def wave(phase):
    """Parabolic sine of a phase in 1/1024 turns, -256 to 256."""
    half = phase & 511
    value = (half * (512 - half)) >> 8
    return -value if phase & 512 else value


def soft_step(distance, amplitude):
    """Step of the given height across a signed distance in 1/256 pixel, ramped over 3 pixels."""
    limited = max(-384, min(384, distance))
    return (limited + 384) * amplitude // 768


def make_image(width, height, seed, x_offset=0):
    """Rows of 30-bit {Cr, Cb, Y} pixels, made of vertical segments that each hold a scene element."""
    random = Random(seed)
    segments = []
    column = 0
    while column < width:
        span = random.between(24, 72) if width > 72 else width
        segments.append(make_segment(random, column, min(span, width - column), height))
        column += span

    rows = []
    for y in range(height):
        row = []
        for segment in segments:
            for x in range(segment["start"], segment["end"]):
                luma, blue, red = segment_pixel(segment, x, y, x_offset)
                luma += random.between(-6, 6)
                blue += random.between(-3, 3)
                red += random.between(-3, 3)
                row.append(edi_model.edi_core.join_pixel((clip(luma), clip(blue), clip(red))))
        rows.append(row)
    return rows


def make_segment(random, start, span, height):
    segment = {
        "start": start,
        "end": start + span,
        "kind": ("edge", "edge", "line", "disc", "texture", "gradient")[random.below(6)],
        "base": random.between(180, 760),
        "gradient_x": random.between(-60, 60),
        "gradient_y": random.between(-400, 400),
        "direction": DIRECTIONS[random.below(len(DIRECTIONS))],
        "centre": ((start + random.below(span)) * 256, random.below(max(height, 1)) * 256),
        "amplitude": random.between(90, 260) * (1 if random.below(2) else -1),
        "thickness": random.between(2, 6) * 256,
        "radius": random.between(3, max(4, min(span, 24))),
        "frequency": (random.between(60, 160), random.between(50, 170)),
        "chroma": random.between(-90, 90),
        "tint": (random.between(-80, 80), random.between(-80, 80)),
    }
    return segment


def segment_pixel(segment, x, y, x_offset):
    u = x + x_offset
    luma = segment["base"] + (segment["gradient_x"] * (x - segment["start"]) + segment["gradient_y"] * y) // 64
    blue = 512 + segment["tint"][0] + wave(u * 9 + y * 23) // 6
    red = 512 + segment["tint"][1] + wave(u * 5 - y * 31 + 300) // 5
    cosine, sine = segment["direction"]
    centre_x, centre_y = segment["centre"]
    distance = ((x * 256 - centre_x) * cosine + (y * 256 - centre_y) * sine) // 256
    amplitude = segment["amplitude"]
    step = 0
    if segment["kind"] == "edge":
        step = soft_step(distance, amplitude)
    elif segment["kind"] == "line":
        half = segment["thickness"] // 2
        step = soft_step(distance + half, amplitude) - soft_step(distance - half, amplitude)
    elif segment["kind"] == "disc":
        radius = math.isqrt(((x * 256 - centre_x) ** 2) + ((y * 256 - centre_y) ** 2))
        step = soft_step(segment["radius"] * 256 - radius, amplitude)
    elif segment["kind"] == "texture":
        frequency_x, frequency_y = segment["frequency"]
        step = wave(u * frequency_x) * wave(y * frequency_y) * abs(amplitude) // 65536
    luma += step
    blue += step * segment["chroma"] // 256
    red -= step * segment["chroma"] // 512
    return luma, blue, red


def clip(value):
    return max(0, min(1023, value))


# STREAM BUILDERS

def frame_beats(rows):
    beats = []
    for y, row in enumerate(rows):
        for x, pixel in enumerate(row):
            beats.append(pixel_beat(pixel, tuser=int(x == 0 and y == 0), tlast=int(x == len(row) - 1)))
    return beats


def size_beats(width, height):
    return [config_beat(FRAME_WIDTH, width), config_beat(FRAME_HEIGHT, height)]


def line_start(width, line):
    return line * width


# CASES

def case_workload():
    # Input width of 1280x720, and as many lines as the bench's time allows.
    return size_beats(640, 64) + frame_beats(make_image(640, 64, 101))


def case_backpressure():
    beats = size_beats(64, 12)
    beats += frame_beats(make_image(64, 12, 201))
    beats += frame_beats(make_image(64, 12, 202))
    return beats


def case_small():
    # The writes end just before a reset, which the bench gives in capture mode as a pulse between clock edges.
    # None of them may outlive it.
    beats = [config_beat(CONTROL, 0), config_beat(BLEND_SLOPE, 0), config_beat(POLY_C0, 0x10)]
    first = len(beats)
    for index, (width, height) in enumerate([(2, 2), (3, 5), (7, 3), (17, 9), (33, 2)]):
        beats += size_beats(width, height)
        beats += frame_beats(make_image(width, height, 301 + index))
    beats[first] = beats[first]._replace(reset_before=True)
    beats.append(status_beat())
    return beats


def case_config_status():
    beats = [status_beat()]
    beats += size_beats(64, 8)
    beats += [config_beat(COND_SHIFT, 3), config_beat(BLEND_SLOPE, 500)]
    beats += [reserved_beat(0x123), config_beat(0x07, 5), config_beat(FRAME_WIDTH, 961),
              config_beat(FRAME_HEIGHT, 1), config_beat(COND_SHIFT, 16)]
    beats += frame_beats(make_image(64, 8, 401))

    # Frame 1 takes writes for frame 2 and a request in its fifth line.
    frame = frame_beats(make_image(64, 8, 402))
    split = line_start(64, 4) + 20
    beats += frame[:split]
    beats += size_beats(48, 6) + [config_beat(POLY_C0, 0xF8), config_beat(COND_SHIFT, 5)]
    beats.append(status_beat())
    beats += frame[split:]

    # Clear against the tag error just before it, then frame 2 and a request.
    beats += [reserved_beat(0x5), config_beat(COUNTER_CLEAR, 0), reserved_beat(0x6)]
    beats += frame_beats(make_image(48, 6, 403))
    beats += size_beats(96, 12)
    beats += [config_beat(COND_SHIFT, 2), config_beat(POLY_C0, 0xFC)]
    beats += frame_beats(make_image(96, 12, 404))[:96 * 6]
    beats.append(status_beat())

    # Two requests taken while the output is stalled inside a row merge into one packet, which reports the tag
    # error between them.
    frame = frame_beats(make_image(96, 12, 405))
    split = line_start(96, 10) + 93
    beats += frame[:split]
    beats += [status_beat(), reserved_beat(0x7), status_beat(merge=True)]
    beats += frame[split:]

    beats += size_beats(32, 4) + [config_beat(COND_SHIFT, 11)]
    for index in range(4):
        beats += frame_beats(make_image(32, 4, 406 + index))
    beats.append(status_beat())
    return beats


def case_line_errors():
    width = 32
    height = 6
    beats = size_beats(width, height)
    seed = 500

    def image():
        nonlocal seed
        seed += 1
        return make_image(width, height, seed)

    def correct():
        return frame_beats(image())

    # Early tlast on line 2 at column 20.
    frame = frame_beats(image())
    cut = line_start(width, 2) + 20
    frame[cut] = frame[cut]._replace(tlast=1)
    beats += frame[:cut + 1] + frame[line_start(width, 3):]
    beats += correct()

    # Late tlast on line 1, three pixels past the end.
    frame = frame_beats(image())
    end = line_start(width, 2) - 1
    extra = [pixel_beat(0x155 + index, tlast=int(index == 2)) for index in range(3)]
    beats += frame[:end] + [frame[end]._replace(tlast=0)] + extra + frame[end + 1:]
    beats += correct()

    # Missing tlast on line 3, so line 4 is dropped and the frame ends short at the next tuser.
    frame = frame_beats(image())
    end = line_start(width, 4) - 1
    frame[end] = frame[end]._replace(tlast=0)
    beats += frame
    beats += correct()

    # Tuser in line 3 of a frame starts the next frame, which then runs correctly.
    frame = frame_beats(image())
    cut = line_start(width, 3) + 10
    beats += frame[:cut] + correct()

    # The last line of a frame without tlast, followed by a correct frame.
    frame = frame_beats(image())
    frame[-1] = frame[-1]._replace(tlast=0)
    beats += frame + correct()
    beats.append(status_beat())
    return beats


def case_reset():
    beats = size_beats(32, 6) + [config_beat(BLEND_SLOPE, 200), config_beat(POLY_C0, 0xF0)]
    beats += frame_beats(make_image(32, 6, 601))
    frame = frame_beats(make_image(32, 6, 602))
    beats += frame[:line_start(32, 4) + 10]

    # The first beat after the first reset is a configuration write.
    resumed = size_beats(24, 5)
    beats.append(resumed[0]._replace(reset_before=True))
    beats += resumed[1:]
    beats += frame_beats(make_image(24, 5, 603))
    frame = frame_beats(make_image(24, 5, 604))
    beats += frame[:line_start(24, 2) + 5]

    # The first beat after the second reset is a status request, which shows the reset values.
    beats.append(status_beat()._replace(reset_before=True))
    beats += size_beats(20, 4)
    beats += frame_beats(make_image(20, 4, 605))
    beats.append(status_beat())
    return beats


def case_toggle():
    return size_beats(64, 10) + frame_beats(make_image(64, 10, 701))


def case_random_ready():
    beats = size_beats(64, 10) + frame_beats(make_image(64, 10, 801))
    beats += size_beats(40, 6) + frame_beats(make_image(40, 6, 802))
    return beats


def case_back_to_back():
    beats = []
    for index, (width, height) in enumerate([(32, 8), (32, 8), (24, 6), (40, 4)]):
        beats += size_beats(width, height)
        beats += frame_beats(make_image(width, height, 901 + index))
    return beats


def case_config_change():
    beats = size_beats(48, 6)
    beats += frame_beats(make_image(48, 6, 1001))
    beats += size_beats(40, 5)
    beats += [config_beat(POLY_C0, 0xF8), config_beat(COND_SHIFT, 6), config_beat(BLEND_SLOPE, 700)]
    frame = frame_beats(make_image(40, 5, 1002))
    split = line_start(40, 2) + 7
    beats += frame[:split]
    beats += size_beats(56, 4) + [config_beat(CONTROL, 0), config_beat(POLY_C0, 0x00)]
    beats += frame[split:]
    beats += frame_beats(make_image(56, 4, 1003))
    beats += size_beats(16, 3) + [config_beat(CONTROL, 1), config_beat(POLY_C0, 0xFC), config_beat(COND_SHIFT, 11),
                                  config_beat(BLEND_SLOPE, 311)]
    beats += frame_beats(make_image(16, 3, 1004))
    return beats


def case_sync():
    width = 24
    height = 4

    # Requests after 40 and after 70 discarded beats reach bits 5 and 6 of SYNC_ERRORS.
    stray = make_image(70, 1, 1101)[0]
    beats = [pixel_beat(pixel, tlast=int(index % 16 == 15)) for index, pixel in enumerate(stray[:40])]
    beats.append(status_beat())
    beats += [pixel_beat(pixel, tlast=int(index == 29)) for index, pixel in enumerate(stray[40:])]
    beats.append(status_beat())
    beats += size_beats(width, height)
    beats += frame_beats(make_image(width, height, 1102))
    stray = make_image(7, 1, 1103)[0]
    beats += [pixel_beat(pixel, tlast=int(index in (3, 6))) for index, pixel in enumerate(stray)]
    beats += frame_beats(make_image(width, height, 1104))
    beats += [pixel_beat(0x2AAAA, tlast=1), pixel_beat(0x15555), pixel_beat(0x3FF)]
    beats += frame_beats(make_image(width, height, 1105))
    beats.append(status_beat())
    return beats


def case_random():
    random = Random(1201)
    beats = []
    for index in range(6):
        width = random.between(2, 48)
        height = random.between(2, 8)
        beats += size_beats(width, height)
        beats.append(config_beat(POLY_C0, random.between(-16, 8) & 0xFF))
        beats.append(config_beat(COND_SHIFT, random.between(0, 15)))
        beats.append(config_beat(BLEND_SLOPE, random.between(0, 1023)))
        beats.append(config_beat(CONTROL, int(random.below(5) != 0)))
        beats += frame_beats(make_image(width, height, 1210 + index, x_offset=random.below(200)))
    beats.append(status_beat())
    return beats


CASES = [
    ("workload", case_workload),
    ("backpressure", case_backpressure),
    ("small", case_small),
    ("config_status", case_config_status),
    ("line_errors", case_line_errors),
    ("reset", case_reset),
    ("toggle", case_toggle),
    ("random_ready", case_random_ready),
    ("back_to_back", case_back_to_back),
    ("config_change", case_config_change),
    ("sync", case_sync),
    ("random", case_random),
]


# SELF CHECKS

def check_case(name, model, output, packets):
    for epoch in model.epochs:
        for frame in epoch.frames:
            if not frame.ended:
                continue
            rows = frame.output_rows
            height = len(frame.lines)
            if len(rows) != 2 * height or any(len(row) != 2 * frame.width for row in rows):
                raise edi_model.CaseError(f"{name}: frame {frame.ordinal} output is not {2 * frame.width}x{2 * height}")
            for y, line in enumerate(frame.lines):
                if rows[2 * y][0::2] != line:
                    raise edi_model.CaseError(f"{name}: frame {frame.ordinal} row A_{y} copies differ from the input")
    starts = sum(1 for flags, _ in output if flags & 0x2)
    frames = sum(1 for epoch in model.epochs for frame in epoch.frames if frame.ended or len(frame.lines) >= 2)
    if starts > frames:
        raise edi_model.CaseError(f"{name}: {starts} frame starts in the output for {frames} frames")
    for packet in packets:
        low, high = packet[6] >> 16, packet[6] & 0xFFFF
        if low > high:
            raise edi_model.CaseError(f"{name}: empty COND_FLAGS range")


def built_lanes():
    with open(PACKAGE) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise edi_model.CaseError(f"no LANES in {PACKAGE}")
    return int(match.group(1))


def workload_ratio(model, lanes):
    width, height, slots = model.slot_counts()[0]
    slot_cycles = -(-15 // lanes)
    pixels = 4 * width * height
    # Output runs from the first output slot of line 2 to the end of line H+1, then row B of the last pair drains.
    span = slot_cycles * (slots - 2 * width - 3) + 2 * width
    return slots, pixels, span, span / pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, builder in CASES:
        if arguments.only and name not in arguments.only:
            continue
        beats = builder()
        model, output, packets = edi_model.write_case(arguments.out, name, beats, GENERATOR)
        check_case(name, model, output, packets)
        flagged = sum(frame.flagged or 0 for epoch in model.epochs for frame in epoch.frames)
        print(f"{name:14s} {len(beats):6d} input beats {len(output):6d} output beats {len(packets):2d} status packets "
              f"{sum(slots for _, _, slots in model.slot_counts()):6d} slots {flagged:5d} flagged solves")
        if name == "workload":
            lanes = built_lanes()
            slots, pixels, span, ratio = workload_ratio(model, lanes)
            print(f"{'':14s} {slots} slots for {pixels} output pixels, about {span} cycles from first to last, "
                  f"{ratio:.4f} cycles per output pixel at LANES = {lanes}")


if __name__ == "__main__":
    main()
