"""Bit-exact reference model of a Saluda-CFAR lane, one map at a time.

It follows "Saluda-CFAR interface", sections Maps, Detection and Records, and
for the release of both resets, sections Configuration transfer and Resets.
"""

import math
from dataclasses import dataclass, replace

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ROWS = 256
BINS = 1024
CELLS = ROWS * BINS
LAST_CELL = CELLS - 1

GUARD = 2
HALF_BINS = 6
HALF_ROWS = 3
HALF_SIZE = HALF_ROWS * HALF_BINS
REACH = GUARD + HALF_BINS

ALL_ROWS = (1 << ROWS) - 1


@dataclass(frozen=True)
class Config:
    k: int = 14
    alpha: int = 64
    beta: int = 96
    scale: int = 128
    range_lo: int = 0
    range_hi: int = BINS - 1
    doppler_mask: int = ALL_ROWS

    def __post_init__(self):
        limits = {
            "k": (1, HALF_SIZE),
            "alpha": (0, 255),
            "beta": (0, 255),
            "scale": (0, 4095),
            "range_lo": (0, BINS - 1),
            "range_hi": (0, BINS - 1),
            "doppler_mask": (0, ALL_ROWS),
        }
        for name, (low, high) in limits.items():
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} is outside {low}..{high}")

    def doppler_words(self):
        return [(self.doppler_mask >> (64 * i)) & (2**64 - 1) for i in range(4)]


def kth_values(power, k):
    """k-th smallest of the leading and lagging half of every cell under test."""
    padded = np.pad(power, ((1, 1), (REACH, REACH)), mode="edge")
    windows = sliding_window_view(padded, (HALF_ROWS, HALF_BINS))
    windows = windows.reshape(ROWS, BINS + 2 * REACH - HALF_BINS + 1, HALF_SIZE)
    ranked = np.partition(windows, k - 1, axis=-1)[..., k - 1]

    # window start r covers bins r-8..r-3, start r+11 covers r+3..r+8
    lagging = ranked[:, :BINS]
    leading = ranked[:, 2 * REACH - HALF_BINS + 1:]
    return leading, lagging


def thresholds(power, config):
    """Threshold of every cell, as int64, before any 16-bit limit."""
    leading, lagging = kth_values(power, config.k)
    leading = leading.astype(np.int64)
    lagging = lagging.astype(np.int64)
    greater = np.maximum(leading, lagging)
    smaller = np.minimum(leading, lagging)
    weighted = config.alpha * greater + config.beta * smaller
    return (config.scale * weighted) >> 15


def judged_cells(last):
    """Cells under test that are judged when map_tlast comes on cell `last`."""
    judged = np.zeros((ROWS, BINS), dtype=bool)
    if last >= LAST_CELL:
        judged[:] = True
        return judged

    row, column = divmod(last, BINS)
    if row >= 2:
        judged[:row - 1] = True
    if row >= 1:
        reach = np.minimum(np.arange(BINS) + REACH, BINS - 1)
        judged[row - 1] = reach <= column
    return judged


def map_power(cells, last):
    """The 256 x 1024 map from the cells as sent; cells never sent read 0."""
    cells = np.asarray(cells)
    sent = min(last, LAST_CELL) + 1
    if cells.size < sent:
        raise ValueError(f"{cells.size} cells given, map_tlast on cell {last}")
    if cells.size and (cells.min() < 0 or cells.max() > 0xFFFF):
        raise ValueError("cell power outside 0..65535")

    power = np.zeros(CELLS, dtype=np.uint16)
    power[:sent] = cells[:sent]
    return power.reshape(ROWS, BINS)


def detection_record(lane, beam, row, column, power, threshold):
    return (lane << 61) | (beam << 51) | (row << 43) | (column << 33) | (power << 16) | threshold


def end_record(lane, beam, count, error):
    return (1 << 63) | (lane << 61) | (beam << 51) | (count << 32) | int(error)


def detections(power, config, last=LAST_CELL):
    """Rows, bins, powers and thresholds of the detections, in record order."""
    threshold = thresholds(power, config)

    columns = np.arange(BINS)
    in_range = (columns >= config.range_lo) & (columns <= config.range_hi)
    rows_on = np.array([(config.doppler_mask >> d) & 1 for d in range(ROWS)], dtype=bool)

    hit = power.astype(np.int64) > threshold
    hit &= in_range[np.newaxis, :]
    hit &= rows_on[:, np.newaxis]
    hit &= judged_cells(last)

    rows, bins = np.nonzero(hit)
    return rows, bins, power[rows, bins].astype(np.int64), threshold[rows, bins]


def map_records(lane, beam, config, cells, last):
    """Records of one map in the order they leave on det_tdata.

    cells holds the cells as sent (at least cells 0..min(last, 262143)), and
    last is the index of the cell that carries map_tlast.
    """
    if not 0 <= lane <= 3:
        raise ValueError(f"lane {lane} outside 0..3")
    if not 0 <= beam < 1024:
        raise ValueError(f"beam {beam} outside 0..1023")
    if last < 0:
        raise ValueError("map_tlast index must not be negative")

    power = map_power(cells, last)
    rows, bins, powers, threshold = detections(power, config, last)

    records = [
        detection_record(lane, beam, row, column, power, value)
        for row, column, power, value in zip(rows.tolist(), bins.tolist(), powers.tolist(), threshold.tolist())
    ]
    records.append(end_record(lane, beam, len(rows), last != LAST_CELL))
    return records


# release of both resets

CORE_RESET_CYCLES = 34

CTRL_APPLY = 0x1
CTRL_DIRTY = 0x2
CTRL_CORE_RESET = 0x4
CTRL_CORE_VALID = 0x8

REGISTER_FIELDS = {0x008: "k", 0x00C: "alpha", 0x010: "beta", 0x014: "scale", 0x018: "range_lo", 0x01C: "range_hi"}
FIELD_BITS = {"k": 5, "alpha": 8, "beta": 8, "scale": 12, "range_lo": 10, "range_hi": 10}


@dataclass(frozen=True)
class ReleaseOutcome:
    transfer_first: bool
    ctrl: int
    core_config: Config
    registers: Config


def edge_after(time, first_edge, period):
    """First rising edge strictly after time."""
    return first_edge + (math.floor((time - first_edge) / period) + 1) * period


def written_registers(address, data):
    """Registers after reset with one configuration write; the mask words take all 32 bits."""
    if 0x020 <= address <= 0x03C:
        word = (address - 0x020) // 4
        mask = ALL_ROWS & ~(0xFFFFFFFF << (32 * word))
        return replace(Config(), doppler_mask=mask | ((data & 0xFFFFFFFF) << (32 * word)))
    name = REGISTER_FIELDS[address]
    return replace(Config(), **{name: data & ((1 << FIELD_BITS[name]) - 1)})


def release_both_resets(address, data, rst_n_rise, presetn_rise, clk_edge, clk_period, pclk_edge, pclk_period,
                        margin):
    """A configuration write held open while both resets are released.

    Times are in ns on one time axis, and clk_edge and pclk_edge are any rising
    edge of each clock. The core leaves reset at the 34th clk edge after rst_n
    rises. The register file leaves reset two pclk edges after presetn rises,
    and its view of the core state at that moment was sampled at the first of
    those edges. A core already out of reset then takes the automatic transfer
    of the reset values first, and the write waits for it. Otherwise the write
    completes first, sets DIRTY and so stops the automatic transfer.

    ctrl is CTRL once the core is out of reset, and core_config the
    configuration of the next map, after an apply where the lanes stay closed.
    """
    core_free = edge_after(rst_n_rise, clk_edge, clk_period) + (CORE_RESET_CYCLES - 1) * clk_period
    sample = edge_after(presetn_rise, pclk_edge, pclk_period)
    if abs(core_free - sample) < margin:
        raise ValueError(f"the core leaves reset {core_free - sample:+.3f} ns from the pclk edge that decides the "
                         "order, where either order can occur")

    registers = written_registers(address, data)
    if core_free < sample:
        return ReleaseOutcome(True, CTRL_CORE_VALID | CTRL_DIRTY, Config(), registers)
    return ReleaseOutcome(False, CTRL_DIRTY, registers, registers)
