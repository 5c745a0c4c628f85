# ============================================================================
# case_files.py -- test case folders, reading and writing
# ============================================================================
"""Sectors and the memh files of a test case folder.

Each line of a case file is one hexadecimal word, most significant digit
first and zero-padded to the width. A file without words holds one zero word.

    counts.memh    32 bits   sectors, sample beats, a priori beats, extrinsic beats
    smp.memh       128 bits  smp_data of each sample beat
    apr.memh       80 bits   apr_step in 79:64, apr_data in 63:0
    ext.memh       80 bits   ext_step in 79:64, ext_data in 63:0
    sectors.memh   128 bits  first extrinsic beat in 127:96, first a priori beat
                             in 95:64 (all ones without a priori), first sample
                             beat in 63:32, settings in 31:0

Byte k of the settings belongs to engine k, with TRACK_EN in bit 6 and
INIT_OFFSET in bits 5:0.
"""

import os
from dataclasses import dataclass, field

N_ENGINES = 4
NO_APR_INDEX = 0xFFFFFFFF

SMP_DIGITS = 32
APR_DIGITS = 20
EXT_DIGITS = 20
SECTOR_DIGITS = 32
COUNT_DIGITS = 8

TRACK_EN_RESET = 1
INIT_OFFSET_RESET = 28


@dataclass
class Settings:
    track_en: tuple = (TRACK_EN_RESET,) * N_ENGINES
    init_offset: tuple = (INIT_OFFSET_RESET,) * N_ENGINES

    def pack(self):
        word = 0
        for k in range(N_ENGINES):
            byte = (self.track_en[k] & 1) << 6 | (self.init_offset[k] & 63)
            word |= byte << (8 * k)
        return word

    @classmethod
    def unpack(cls, word):
        track_en = tuple((word >> (8 * k + 6)) & 1 for k in range(N_ENGINES))
        init_offset = tuple((word >> (8 * k)) & 63 for k in range(N_ENGINES))
        return cls(track_en, init_offset)


@dataclass
class Sector:
    smp: list
    apr: list = field(default_factory=list)
    settings: Settings = field(default_factory=Settings)


# ----------------------------------------------------------------------------
# memh lines
# ----------------------------------------------------------------------------

def write_memh(path, words, digits):
    if not words:
        words = [0]
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_memh(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def step_word(step, data):
    return (step & 0xFFFF) << 64 | (data & ((1 << 64) - 1))


def split_step_word(word):
    return word >> 64, word & ((1 << 64) - 1)


# ----------------------------------------------------------------------------
# case folders
# ----------------------------------------------------------------------------

def write_case(folder, sectors, ext_beats):
    os.makedirs(folder, exist_ok=True)
    smp_words = []
    apr_words = []
    sector_words = []
    ext_index = 0
    for sector, beats in zip(sectors, ext_beats):
        apr_index = len(apr_words) if sector.apr else NO_APR_INDEX
        sector_words.append(ext_index << 96
                            | apr_index << 64
                            | len(smp_words) << 32
                            | sector.settings.pack())
        smp_words.extend(sector.smp)
        apr_words.extend(step_word(step, data) for step, data in sector.apr)
        ext_index += len(beats)
    ext_words = [step_word(step, data) for beats in ext_beats for step, data in beats]
    counts = [len(sectors), len(smp_words), len(apr_words), len(ext_words)]

    write_memh(os.path.join(folder, "counts.memh"), counts, COUNT_DIGITS)
    write_memh(os.path.join(folder, "smp.memh"), smp_words, SMP_DIGITS)
    write_memh(os.path.join(folder, "apr.memh"), apr_words, APR_DIGITS)
    write_memh(os.path.join(folder, "ext.memh"), ext_words, EXT_DIGITS)
    write_memh(os.path.join(folder, "sectors.memh"), sector_words, SECTOR_DIGITS)


def read_case(folder):
    """Return the sectors and the expected extrinsic beats of each sector."""
    counts = read_memh(os.path.join(folder, "counts.memh"))
    n_sectors, n_smp, n_apr, n_ext = counts
    smp_words = read_memh(os.path.join(folder, "smp.memh"))[:n_smp]
    apr_words = read_memh(os.path.join(folder, "apr.memh"))[:n_apr]
    ext_words = read_memh(os.path.join(folder, "ext.memh"))[:n_ext]
    sector_words = read_memh(os.path.join(folder, "sectors.memh"))[:n_sectors]

    starts = []
    for word in sector_words:
        starts.append((word >> 96 & 0xFFFFFFFF,
                       word >> 64 & 0xFFFFFFFF,
                       word >> 32 & 0xFFFFFFFF,
                       word & 0xFFFFFFFF))

    sectors = []
    expected = []
    for s, (ext_start, apr_start, smp_start, settings) in enumerate(starts):
        later = starts[s + 1:]
        smp_end = later[0][2] if later else n_smp
        ext_end = later[0][0] if later else n_ext
        apr = []
        if apr_start != NO_APR_INDEX:
            apr_end = next((x[1] for x in later if x[1] != NO_APR_INDEX), n_apr)
            apr = [split_step_word(w) for w in apr_words[apr_start:apr_end]]
        sectors.append(Sector(smp_words[smp_start:smp_end], apr, Settings.unpack(settings)))
        expected.append([split_step_word(w) for w in ext_words[ext_start:ext_end]])
    return sectors, expected
