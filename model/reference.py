#!/usr/bin/env python3
# ============================================================================
# reference.py    Record stream of PLYWOOD-BDD from its input words
# ============================================================================

import sys

# ----------------------------------------------------------------------------
# Word types, registers and record types
# ----------------------------------------------------------------------------

HIT = 0
END_OF_FRAME = 1
CONFIG_WRITE = 2
CONFIG_READ = 3

FRAME_SIZE = 256
TEMPLATE_SIZE = 7
JUDGE_DISTANCE = 5

ADDRESS_ROWS = 0x40
ADDRESS_THRESHOLD_LOW = 0x41
ADDRESS_THRESHOLD_HIGH = 0x42
ADDRESS_CONTROL = 0x43
ADDRESS_STATUS = 0x44
ADDRESS_IDENTIFICATION = 0x48
ADDRESS_REVISION = 0x49

IDENTIFICATION = 0xBD
REVISION = 0x02

RECORD_PEAK = 0 << 30
RECORD_READ_BACK = 1 << 30
RECORD_FRAME_END = 2 << 30

STATUS_ORDER = 0x01
STATUS_ADDRESS = 0x02
STATUS_LATE = 0x04


def word(word_type, data):
    return (word_type << 16) | (data & 0xFFFF)


def hit(row, column):
    return word(HIT, (row << 8) | column)


def end_of_frame():
    return word(END_OF_FRAME, 0)


def config_write(address, value):
    return word(CONFIG_WRITE, (address << 8) | (value & 0xFF))


def config_read(address):
    return word(CONFIG_READ, address << 8)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def truncated_offset(moment, mass):
    offset = (16 * abs(moment)) // mass
    return -offset if moment < 0 else offset


# ----------------------------------------------------------------------------
# Chip state
# ----------------------------------------------------------------------------

class Plywood:
    """Processes input words in stream order and collects output records."""

    def __init__(self):
        self.records = []
        self.reset()

    def reset(self):
        self.template = [0] * (TEMPLATE_SIZE * TEMPLATE_SIZE)
        self.rows = 3
        self.threshold_low = 0xFF
        self.threshold_high = 0x7F
        self.order_flag = False
        self.address_flag = False
        self.late_flag = False
        self.frame_number = 0
        self.in_frame = False
        self.peak_count = 0
        self.last_row = 0
        self.next_row_judged = 0
        self.working_rows = []
        self.working_threshold = 0
        self.accumulator = None

    @property
    def status(self):
        return ((STATUS_ORDER if self.order_flag else 0) | (STATUS_ADDRESS if self.address_flag else 0)
                | (STATUS_LATE if self.late_flag else 0))

    # LATE is a warning and stays off the status pad
    @property
    def status_output(self):
        return self.order_flag or self.address_flag

    @property
    def threshold(self):
        return (self.threshold_high << 8) | self.threshold_low

    def process(self, input_word):
        word_type = (input_word >> 16) & 3
        data = input_word & 0xFFFF
        if word_type == HIT:
            self._hit(data >> 8, data & 0xFF)
        elif word_type == END_OF_FRAME:
            self._end_of_frame()
        elif word_type == CONFIG_WRITE:
            self._write(data >> 8, data & 0xFF)
        else:
            self._read(data >> 8)

    def run(self, words):
        for input_word in words:
            self.process(input_word)
        return self.records

    # ------------------------------------------------------------------------
    # Frames and hits
    # ------------------------------------------------------------------------

    def _start_frame(self):
        half = self.rows
        self.working_rows = []
        for i in range(3 - half, 4 + half):
            coefficients = [signed8(self.template[7 * i + j]) for j in range(TEMPLATE_SIZE)]
            taps = [(j - 3, value) for j, value in enumerate(coefficients) if value != 0]
            self.working_rows.append((i - 3, taps))
        self.working_threshold = self.threshold

        # Columns are padded by one zero on each side for the neighbour reads
        self.accumulator = [[0] * (FRAME_SIZE + 2) for _ in range(FRAME_SIZE)]
        self.in_frame = True
        self.peak_count = 0
        self.next_row_judged = 0

    def _hit(self, row, column):
        if not self.in_frame:
            self._start_frame()
        elif row < self.last_row:
            self.order_flag = True
            return
        self.last_row = row

        while self.next_row_judged <= row - JUDGE_DISTANCE:
            self._judge(self.next_row_judged)
            self.next_row_judged += 1

        for row_offset, taps in self.working_rows:
            target_row = row + row_offset
            if target_row < 0 or target_row >= FRAME_SIZE:
                continue
            line = self.accumulator[target_row]
            for column_offset, value in taps:
                target_column = column + column_offset
                if 0 <= target_column < FRAME_SIZE:
                    line[target_column + 1] = sat16(line[target_column + 1] + value)

    def _end_of_frame(self):
        if self.in_frame:
            while self.next_row_judged < FRAME_SIZE:
                self._judge(self.next_row_judged)
                self.next_row_judged += 1
        frame = self.frame_number % 16384
        self.records.append(RECORD_FRAME_END | (frame << 16) | (self.peak_count & 0xFFFF))
        self.frame_number += 1
        self.in_frame = False
        self.peak_count = 0
        self.accumulator = None

    # ------------------------------------------------------------------------
    # Peak rule and centroid
    # ------------------------------------------------------------------------

    def _judge(self, row):
        zero = [0] * (FRAME_SIZE + 2)
        above = self.accumulator[row - 1] if row > 0 else zero
        line = self.accumulator[row]
        below = self.accumulator[row + 1] if row < FRAME_SIZE - 1 else zero
        threshold = self.working_threshold

        for k in range(1, FRAME_SIZE + 1):
            p = line[k]
            if p <= threshold:
                continue
            if p < line[k + 1] or p < below[k - 1] or p < below[k] or p < below[k + 1]:
                continue
            if p <= above[k - 1] or p <= above[k] or p <= above[k + 1] or p <= line[k - 1]:
                continue
            self._centroid(row, k - 1, (above[k - 1:k + 2], line[k - 1:k + 2], below[k - 1:k + 2]))

    def _centroid(self, row, column, window):
        mass = 0
        row_moment = 0
        column_moment = 0
        for dy, window_row in zip((-1, 0, 1), window):
            for dx, value in zip((-1, 0, 1), window_row):
                q = value if value > 0 else 0
                mass += q
                row_moment += dy * q
                column_moment += dx * q

        row_position = 16 * row + truncated_offset(row_moment, mass)
        column_position = 16 * column + truncated_offset(column_moment, mass)
        intensity = (window[1][1] >> 9) & 0x3F
        self.records.append(RECORD_PEAK | (row_position << 18) | (column_position << 6) | intensity)
        self.peak_count += 1

    # ------------------------------------------------------------------------
    # Configuration registers
    # ------------------------------------------------------------------------

    def _write(self, address, value):
        if self.in_frame and (address < TEMPLATE_SIZE * TEMPLATE_SIZE
                              or address in (ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW, ADDRESS_THRESHOLD_HIGH)):
            self.late_flag = True

        if address < TEMPLATE_SIZE * TEMPLATE_SIZE:
            self.template[address] = value
        elif address == ADDRESS_ROWS:
            self.rows = value & 0x03
        elif address == ADDRESS_THRESHOLD_LOW:
            self.threshold_low = value
        elif address == ADDRESS_THRESHOLD_HIGH:
            self.threshold_high = value & 0x7F
        elif address == ADDRESS_CONTROL:
            if value & 0x01:
                self.frame_number = 0
        elif address == ADDRESS_STATUS:
            if value & STATUS_ORDER:
                self.order_flag = False
            if value & STATUS_ADDRESS:
                self.address_flag = False
            if value & STATUS_LATE:
                self.late_flag = False
        else:
            self.address_flag = True

    def _read(self, address):
        if address < TEMPLATE_SIZE * TEMPLATE_SIZE:
            value = self.template[address]
        elif address == ADDRESS_ROWS:
            value = self.rows
        elif address == ADDRESS_THRESHOLD_LOW:
            value = self.threshold_low
        elif address == ADDRESS_THRESHOLD_HIGH:
            value = self.threshold_high
        elif address == ADDRESS_CONTROL:
            value = 0
        elif address == ADDRESS_STATUS:
            value = self.status
        elif address == ADDRESS_IDENTIFICATION:
            value = IDENTIFICATION
        elif address == ADDRESS_REVISION:
            value = REVISION
        else:
            value = 0
            self.address_flag = True
        self.records.append(RECORD_READ_BACK | (address << 8) | value)


# ----------------------------------------------------------------------------
# Record decoding
# ----------------------------------------------------------------------------

def describe(record):
    kind = record >> 30
    if kind == 0:
        row_position = (record >> 18) & 0xFFF
        column_position = (record >> 6) & 0xFFF
        return "peak row %d+%d/16 column %d+%d/16 intensity %d" % (
            row_position >> 4, row_position & 15, column_position >> 4, column_position & 15, record & 0x3F)
    if kind == 1:
        return "read-back address 0x%02X value 0x%02X" % ((record >> 8) & 0xFF, record & 0xFF)
    if kind == 2:
        return "frame end frame %d peaks %d" % ((record >> 16) & 0x3FFF, record & 0xFFFF)
    return "invalid record type 3"


# ----------------------------------------------------------------------------
# Hand-computed cases
# ----------------------------------------------------------------------------

def peak_record(row_position, column_position, intensity):
    return RECORD_PEAK | (row_position << 18) | (column_position << 6) | intensity


def selftest():
    # Single hit with three coefficients and threshold 40
    chip = Plywood()
    chip.run([config_write(7 * 3 + 3, 100), config_write(7 * 3 + 4, 50), config_write(7 * 2 + 3, 20),
              config_write(ADDRESS_THRESHOLD_LOW, 40), config_write(ADDRESS_THRESHOLD_HIGH, 0),
              hit(10, 20), end_of_frame()])
    assert chip.records == [peak_record(159, 324, 0), RECORD_FRAME_END | 1], chip.records

    # Flat pair across and down: only the first pixel in raster order is a peak
    chip = Plywood()
    setup = [config_write(7 * 3 + 3, 70), config_write(ADDRESS_THRESHOLD_LOW, 10),
             config_write(ADDRESS_THRESHOLD_HIGH, 0)]
    chip.run(setup + [hit(5, 5), hit(5, 6), end_of_frame(), hit(5, 5), hit(6, 5), end_of_frame()])
    assert chip.records == [peak_record(80, 88, 0), RECORD_FRAME_END | 1,
                            peak_record(88, 80, 0), RECORD_FRAME_END | (1 << 16) | 1], chip.records

    # Saturation in stream order at both rails
    chip = Plywood()
    chip.run([config_write(7 * 3 + 3, 127), config_write(7 * 3 + 4, -128),
              config_write(ADDRESS_THRESHOLD_LOW, 0xE8), config_write(ADDRESS_THRESHOLD_HIGH, 0x03)]
             + [hit(0, 1)] * 260 + [hit(0, 0)])
    line = chip.accumulator[0]
    assert line[1:4] == [127, 32767 - 128, -32768], line[1:4]

    # Window 127, 32639, -32768 gives SX = -127 and M0 = 32766, truncated to an offset of 0
    chip.run([end_of_frame()])
    assert chip.records == [peak_record(16 * 0, 16 * 1, 63), RECORD_FRAME_END | 1], chip.records

    # Held at +32767 and moved down 25,600 leaves 7,167, so the peak below has OY = -3 (not -5)
    chip = Plywood()
    setup = [config_write(7 * 3 + 3, 127), config_write(ADDRESS_ROWS, 1),
             config_write(ADDRESS_THRESHOLD_LOW, 0xE8), config_write(ADDRESS_THRESHOLD_HIGH, 0x03)]
    chip.run(setup + [config_write(7 * 2 + 3, -128)] + [hit(60, 50)] * 300 + [hit(61, 50)] * 200 + [end_of_frame()])
    assert chip.records == [peak_record(16 * 61 - 3, 16 * 50, 25400 >> 9), RECORD_FRAME_END | 1], chip.records

    # Held at -32768 and moved up 38,100 leaves 5,332, so the peak above has OY = 2 (not 0)
    chip = Plywood()
    chip.run(setup + [config_write(7 * 4 + 3, -128)] + [hit(60, 50)] * 300 + [hit(61, 50)] * 300 + [end_of_frame()])
    assert chip.records == [peak_record(16 * 60 + 2, 16 * 50, 63), RECORD_FRAME_END | 1], chip.records

    # Order rule: rows 100, 50 and 60 keep 100 and drop both others
    chip = Plywood()
    chip.run([hit(100, 7), hit(50, 7), hit(60, 7), config_read(ADDRESS_STATUS), hit(100, 8)])
    assert chip.records == [RECORD_READ_BACK | (ADDRESS_STATUS << 8) | STATUS_ORDER]
    assert chip.last_row == 100

    # Registers after reset and unmapped access
    chip = Plywood()
    chip.run([config_read(a) for a in (0x00, 0x30, 0x40, 0x41, 0x42, 0x43, 0x44, 0x48, 0x49)])
    values = [r & 0xFF for r in chip.records]
    assert values == [0, 0, 3, 0xFF, 0x7F, 0, 0, 0xBD, 0x02], values
    chip.run([config_write(0x48, 0x12), config_read(0x48), config_read(ADDRESS_STATUS),
              config_write(ADDRESS_STATUS, STATUS_ADDRESS), config_read(0x31), config_read(ADDRESS_STATUS)])
    values = [r & 0xFF for r in chip.records[9:]]
    assert values == [0xBD, STATUS_ADDRESS, 0, STATUS_ADDRESS], values

    # LATE from a write inside a frame only, and the write still waits for the next frame
    chip = Plywood()
    chip.run([config_write(7 * 3 + 3, 100), config_write(ADDRESS_THRESHOLD_LOW, 40),
              config_write(ADDRESS_THRESHOLD_HIGH, 0), end_of_frame(), config_write(ADDRESS_ROWS, 3),
              config_read(ADDRESS_STATUS), hit(10, 20), config_write(7 * 3 + 3, 0), config_read(ADDRESS_STATUS),
              end_of_frame(), hit(10, 20), end_of_frame()])
    assert chip.records == [RECORD_FRAME_END, RECORD_READ_BACK | (ADDRESS_STATUS << 8),
                            RECORD_READ_BACK | (ADDRESS_STATUS << 8) | STATUS_LATE,
                            peak_record(160, 320, 0), RECORD_FRAME_END | (1 << 16) | 1,
                            RECORD_FRAME_END | (2 << 16)], chip.records
    assert chip.status == STATUS_LATE and not chip.status_output

    # Each of ROWS and both threshold bytes sets it, CONTROL, STATUS, unmapped writes and reads do not
    for address in (0x00, 0x30, ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW, ADDRESS_THRESHOLD_HIGH,
                    ADDRESS_CONTROL, ADDRESS_STATUS, 0x31, ADDRESS_REVISION):
        chip = Plywood()
        chip.run([hit(3, 3), config_write(address, 0), config_read(0x30), hit(4, 4)])
        assert chip.late_flag == (address <= 0x30 or address in (ADDRESS_ROWS, ADDRESS_THRESHOLD_LOW,
                                                                 ADDRESS_THRESHOLD_HIGH)), address

    # Write 1 clears, write 0 keeps, ORDER and ADDRESS clear on their own bits
    chip = Plywood()
    chip.run([hit(9, 9), hit(8, 9), config_write(ADDRESS_ROWS, 1), config_read(0x31),
              config_write(ADDRESS_STATUS, 0xF8), config_read(ADDRESS_STATUS),
              config_write(ADDRESS_STATUS, 0x03), config_read(ADDRESS_STATUS),
              config_write(ADDRESS_STATUS, 0x04), config_read(ADDRESS_STATUS)])
    values = [r & 0xFF for r in chip.records[1:]]
    assert values == [0x07, 0x04, 0x00], values

    # Reset clears it
    chip.run([config_write(ADDRESS_ROWS, 1)])
    assert chip.late_flag
    chip.reset()
    assert chip.status == 0
    print("reference model: hand-computed cases pass")


# ----------------------------------------------------------------------------
# Command line: one input word per line in hex, type in bits 17:16
# ----------------------------------------------------------------------------

def main(arguments):
    if arguments and arguments[0] == "--selftest":
        selftest()
        return 0
    if len(arguments) != 1:
        print("usage: reference.py WORDS.hex | --selftest", file=sys.stderr)
        return 2
    words = []
    with open(arguments[0]) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    chip = Plywood()
    for record in chip.run(words):
        print("%08X  %s" % (record, describe(record)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
