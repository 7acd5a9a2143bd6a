"""Test scenario: carrier streams plus a timed list of bus and reset actions."""

from dataclasses import dataclass, field

from model.stimulus import StreamSpec

SETUP = -1

WRITE = 1
READ = 2
STATE = 3
RESET_CORE = 4
RESET_AHB = 5
RESET_BOTH = 6
ALTERNATION = 7
BURST = 8
PROCEDURE = 9

# Bench procedures run in quiet time and leave every register as they found it
PROC_REGISTERS = 1
PROC_ERRORS = 2
PROC_BUS_RELEASE = 3
PROC_BUS_CUT = 4

# Reset actions: data is the bus cycle of a datapath transfer at which the
# reset asserts, EARLY plus the cycles by which it comes before the transfer,
# PLAIN a reset with no transfer, TEST_MODE a scan shift episode ended by both
# resets; extra is a lane that sends a repeated carrier just after the reset,
# or NO_LANE.
EARLY = 0x40
PLAIN = 0xFF
TEST_MODE = 0xFE
NO_LANE = 0xFF


@dataclass
class Action:
    time: int
    kind: int
    address: int = 0
    data: int = 0
    extra: int = 0
    slack: int = 400
    expected: int = 0
    mask: int = 0
    alternatives: list = field(default_factory=list)
    masks: tuple = (0, 0, 0, 0)


@dataclass
class Scenario:
    name: str
    stream: StreamSpec
    gap_permille: int = 0
    actions: list = field(default_factory=list)
    procedures: int = 0

    def at(self, symbol, phase):
        return self.stream.start(symbol) + phase

    def add(self, time, kind, address=0, data=0, extra=0, slack=400):
        self.actions.append(Action(time, kind, address, data, extra, slack))
        return self.actions[-1]
