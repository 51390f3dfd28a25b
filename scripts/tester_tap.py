#!/usr/bin/env python3
# Courser-CSD TAP sequence for the tester

import math
import sys

IDCODE = 0x1C5D0001
IR_IDCODE = 0x1
IR_BIST_CTRL = 0x8
IR_BIST_STATUS = 0x9
IR_BYPASS = 0xF
IR_CAPTURE = 0b0001

CLK_PERIOD_NS = 8.474
TCK_PERIOD_NS = 100.0
BIST_WAIT_CLK = 30000
BYPASS_PATTERN = 0b1011001110001101
STATUS_PASS = 0x001

COLUMNS = ["cycle", "trst_n", "tms", "tdi", "tdo", "mask", "test_mode", "scan_en", "rst_n",
           "smp_rst_n", "step"]

NEXT_STATE = {
    "TEST_LOGIC_RESET": ("RUN_TEST_IDLE", "TEST_LOGIC_RESET"),
    "RUN_TEST_IDLE": ("RUN_TEST_IDLE", "SELECT_DR"),
    "SELECT_DR": ("CAPTURE_DR", "SELECT_IR"),
    "CAPTURE_DR": ("SHIFT_DR", "EXIT1_DR"),
    "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
    "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"),
    "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
    "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"),
    "UPDATE_DR": ("RUN_TEST_IDLE", "SELECT_DR"),
    "SELECT_IR": ("CAPTURE_IR", "TEST_LOGIC_RESET"),
    "CAPTURE_IR": ("SHIFT_IR", "EXIT1_IR"),
    "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"),
    "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"),
    "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"),
    "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
    "UPDATE_IR": ("RUN_TEST_IDLE", "SELECT_DR"),
}


class Tap:
    """The TAP as the interface specifies it, one tck cycle at a time."""

    def __init__(self):
        self.state = None
        self.instruction = None
        self.ir = 0
        self.dr = 0
        self.dr_length = 1
        self.bist_ctrl = None
        self.status = None

    def reset(self):
        self.state = "TEST_LOGIC_RESET"
        self.instruction = IR_IDCODE
        self.bist_ctrl = 0

    def capture_dr(self):
        if self.instruction == IR_IDCODE:
            return IDCODE, 32
        if self.instruction == IR_BIST_CTRL:
            return self.bist_ctrl, 1
        if self.instruction == IR_BIST_STATUS:
            if self.status is None:
                sys.exit("tester_tap: BIST_STATUS is read before its value is known")
            return self.status, 12
        return 0, 1

    # Give tdo for the rising edge of this cycle, then take the edge
    # tdo is None where the pin is not driven.
    def cycle(self, trst_n, tms, tdi):
        if not trst_n:
            self.reset()
            return None
        if self.state == "SHIFT_IR":
            tdo = self.ir & 1
        elif self.state == "SHIFT_DR":
            tdo = self.dr & 1
        else:
            tdo = None
        if self.state == "CAPTURE_IR":
            self.ir = IR_CAPTURE
        elif self.state == "SHIFT_IR":
            self.ir = (self.ir >> 1) | (tdi << 3)
        elif self.state == "CAPTURE_DR":
            self.dr, self.dr_length = self.capture_dr()
        elif self.state == "SHIFT_DR":
            self.dr = (self.dr >> 1) | (tdi << (self.dr_length - 1))
        elif self.state == "UPDATE_IR":
            self.instruction = self.ir
        elif self.state == "UPDATE_DR" and self.instruction == IR_BIST_CTRL:
            self.bist_ctrl = self.dr & 1
        self.state = NEXT_STATE[self.state][tms]
        if self.state == "TEST_LOGIC_RESET":
            self.instruction = IR_IDCODE
        return tdo


class Sequence:
    def __init__(self):
        self.tap = Tap()
        self.lines = []
        self.levels = {"trst_n": 0, "rst_n": 0, "smp_rst_n": 0}
        self.step = "power_up"

    def clock(self, tms, tdi=0, check=True):
        tdo = self.tap.cycle(self.levels["trst_n"], tms, tdi)
        mask = 1 if check and tdo is not None else 0
        self.lines.append([len(self.lines), self.levels["trst_n"], tms, tdi, tdo if mask else 0, mask,
                           0, 0, self.levels["rst_n"], self.levels["smp_rst_n"], self.step])

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock(0)

    # Walk from Run-Test/Idle through an instruction scan back to Run-Test/Idle
    def shift_ir(self, code):
        for tms in (1, 1, 0, 0):
            self.clock(tms)
        for index in range(4):
            self.clock(1 if index == 3 else 0, (code >> index) & 1)
        self.clock(1)
        self.clock(0)

    # Walk from Run-Test/Idle through a data scan back to Run-Test/Idle
    def shift_dr(self, length, data=0, check=True):
        for tms in (1, 0, 0):
            self.clock(tms)
        for index in range(length):
            self.clock(1 if index == length - 1 else 0, (data >> index) & 1, check)
        self.clock(1)
        self.clock(0)

    def reset_by_tms(self):
        for _ in range(5):
            self.clock(1)
        self.clock(0)

    def pulse_trst(self, cycles):
        self.levels["trst_n"] = 0
        for _ in range(cycles):
            self.clock(1)
        self.levels["trst_n"] = 1
        self.clock(1)
        self.clock(0)


def build():
    sequence = Sequence()

    # Reset the chip and the TAP together
    # Four tck periods cover the minimum lengths of rst_n, smp_rst_n and trst_n.
    for _ in range(4):
        sequence.clock(1)
    sequence.step = "trst_release"
    sequence.levels.update(trst_n=1, rst_n=1, smp_rst_n=1)
    sequence.clock(1)
    sequence.clock(1)
    sequence.clock(0)

    # Read IDCODE, selected by the reset
    sequence.step = "idcode_after_trst"
    sequence.shift_dr(32)

    # Load BYPASS and return the pattern one cycle late
    sequence.step = "ir_bypass"
    sequence.shift_ir(IR_BYPASS)
    sequence.step = "bypass"
    sequence.shift_dr(17, BYPASS_PATTERN)

    # Reset by five tms ones and read IDCODE again
    sequence.step = "tms_reset"
    sequence.reset_by_tms()
    sequence.step = "idcode_after_tms"
    sequence.shift_dr(32)

    # Reset by trst_n from BYPASS and read IDCODE again
    sequence.step = "ir_bypass"
    sequence.shift_ir(IR_BYPASS)
    sequence.step = "trst_pulse"
    sequence.pulse_trst(2)
    sequence.step = "idcode_after_trst"
    sequence.shift_dr(32)

    # Start the BIST
    sequence.step = "ir_bist_ctrl"
    sequence.shift_ir(IR_BIST_CTRL)
    sequence.step = "bist_start"
    sequence.shift_dr(1, 1)

    # Wait for the run in Run-Test/Idle
    wait_tck = math.ceil(BIST_WAIT_CLK * CLK_PERIOD_NS / TCK_PERIOD_NS)
    sequence.step = "bist_wait"
    sequence.idle(wait_tck)

    # Read the status: done at 1 and every fail bit at 0
    sequence.tap.status = STATUS_PASS
    sequence.step = "ir_bist_status"
    sequence.shift_ir(IR_BIST_STATUS)
    sequence.step = "bist_status"
    sequence.shift_dr(12)

    # Clear the request and read it back as 0
    # The request captured in the clearing scan is not compared, since the TAP may clear it
    # itself once done is seen.
    sequence.step = "ir_bist_ctrl"
    sequence.shift_ir(IR_BIST_CTRL)
    sequence.step = "bist_clear"
    sequence.shift_dr(1, 0, check=False)
    sequence.step = "bist_cleared"
    sequence.shift_dr(1, 0)

    # Leave the TAP in Test-Logic-Reset
    sequence.step = "tms_reset"
    for _ in range(5):
        sequence.clock(1)
    return sequence, wait_tck


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tester_tap.py SEQUENCE")
    sequence, wait_tck = build()
    lines = sequence.lines
    compared = sum(line[5] for line in lines)

    with open(sys.argv[1], "w") as stream:
        stream.write(
            "# Courser-CSD TAP sequence for the tester\n"
            "# Generated by scripts/tester_tap.py (make tester-files). Do not edit.\n"
            "#\n"
            f"# One line per tck cycle of {TCK_PERIOD_NS:.0f} ns. tck falls at 0 ns and rises at 50 ns.\n"
            "# Apply trst_n, tms, tdi and the held levels at 0 ns, and strobe tdo at 45 ns, before\n"
            "# the rising edge. Compare tdo only where mask is 1; tdo is 0 where mask is 0.\n"
            f"# clk runs free at {1000.0 / CLK_PERIOD_NS:.0f} MHz ({CLK_PERIOD_NS} ns) and smp_clk at 40 MHz, "
            "both from before\n"
            "# the first line and asynchronous to tck. Hold smp_tag at 0xF (idle), smp_data, scan_in\n"
            "# and the rest of the inputs at 0.\n"
            f"# The BIST wait is {wait_tck} tck cycles, {BIST_WAIT_CLK} clk cycles at {CLK_PERIOD_NS} ns. "
            "Scale it\n"
            "# if clk runs slower.\n"
            "#\n")
        stream.write("# " + " ".join(COLUMNS) + "\n")
        for line in lines:
            stream.write(" ".join(str(field) for field in line) + "\n")
        stream.write(f"# end: {len(lines)} cycles, {compared} compared\n")
    print(f"tester_tap: {len(lines)} cycles, {compared} compared, BIST wait {wait_tck} tck cycles, "
          f"written to {sys.argv[1]}")


if __name__ == "__main__":
    main()
