"""Reference model self-checks"""

import math
import os
import random
import sys
from collections import Counter

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import nnp_math as nm  # noqa: E402
import nnp_model  # noqa: E402

# Point at another cases directory to check a copy (for example a deliberately damaged one).
CASES_DIR = os.environ.get("NNP_CASES_DIR", gen_cases.CASES_DIR)


@pytest.fixture(scope="module")
def data():
    tables = gen_cases.build_tables()
    return tables, gen_cases.build_weights(tables)


def record(last, i, j, d):
    return nm.pack_record(last, i, j, d[0], d[1], d[2])


# reciprocal distance

def test_inverse_root_rom():
    # The ROM quadratic stays within 4 LSB of 2^27 / sqrt(qn) over every row and offset.
    worst = 0.0
    for idx in range(8, 32):
        a, b, c = nm.INV_ROM[idx]
        for f in range(4096):
            yn = max(0, min((1 << 17) - 1, nm.horner(a, b, c, f)))
            worst = max(worst, abs(yn - (1 << 27) / math.sqrt(idx * (1 << 19) + f * 128 + 64)))
    print("largest ROM error %.2f LSB" % worst)
    assert worst < 4.0


def test_inverse_distance():
    # inv is within 1 LSB plus 2^-13 of 2^23 / r for 2^14 <= r2 < 2^24, and clamps below.
    rnd = random.Random(1)
    samples = [rnd.randrange(1 << 14, 1 << 24) for _ in range(20000)]
    samples += [(1 << 14), (1 << 16) - 1, 1 << 16, (1 << 22) - 1, 1 << 22, (1 << 24) - 1]
    for r2 in samples:
        ideal = (1 << 23) / math.sqrt(r2)
        inv = nm.switch(0, 0, 0, r2)["inv"]
        assert abs(inv - ideal) <= 1 + ideal / 8192, (r2, inv, ideal)
    for r2 in (0, 1, 25, (1 << 14) - 1):
        assert nm.switch(0, 0, 0, r2)["inv"] == 65534
    print("checked %d distances" % len(samples))


# geometry and switching, worked by hand

def test_geometry_fields():
    assert nm.geometry(3, 4, 0, nm.RC2_DEFAULT) == (25, True, 0, 0)
    assert nm.geometry(1000, 200, 30, nm.RC2_DEFAULT) == (1040900, True, 7, 3856)
    assert nm.geometry(2048, 0, 0, 0x400000) == (0x400000, False, 32, 0)
    assert nm.geometry(2048, 0, 0, 0x400001)[1]
    assert not nm.geometry(4096, 0, 0, nm.RC2_DEFAULT)[1]

    # r2 keeps all 30 bits: 2^24 + 1 must not look like 1
    assert not nm.geometry(4096, 1, 0, nm.RC2_DEFAULT)[1]
    assert nm.geometry(-16384, -16384, -16384, nm.RC2_DEFAULT)[0] == 3 << 28


def test_switch_hand_worked():
    # ROM row 8 has c = 65534 and offset 0 reads c alone, so each case below lands on inv = 65534 >> (e - 7).
    assert nm.INV_ROM[8][2] == 65534

    # r = r_c / 2 on x
    sw = nm.switch(2048, 0, 0, 1 << 22)
    assert sw == {"inv": 4095, "u": [16380, 0, 0], "om": 24576, "s": 18432, "R": [9216, 9213, 0, 0], "rr": 16380}

    # r = r_c / 4 on -y
    sw = nm.switch(0, -1024, 0, 1 << 20)
    assert sw == {"inv": 8191, "u": [0, -16382, 0], "om": 30720, "s": 28800, "R": [14400, 0, -14399, 0],
                  "rr": 8191}

    # r2 below 2^14 uses the clamped q
    sw = nm.switch(3, 4, 0, 25)
    assert (sw["inv"], sw["u"], sw["om"]) == (65534, [383, 511, 0], 32767)


def test_embed_hand_worked():
    word = nm.table_word(100, -2000, 1 << 24)
    assert nm.embed(word, 0) == (1024, -1)
    assert nm.embed(word, 4095) == (1023, -1)

    # G saturates at the top of s12
    assert nm.embed(nm.table_word(2047, (1 << 21) - 1, (1 << 25) - 1), 4095)[0] == 2047


# neighbor limit and close tokens

def run_atom(data, vectors, i=7, rc2=nm.RC2_DEFAULT):
    tables, weights = data
    records = [record(int(n == len(vectors) - 1), i, (i + 1 + n) % 512, d) for n, d in enumerate(vectors)]
    return nnp_model.process_atom(records, tables, nnp_model.unpack_weights(weights), rc2)


NEAR = [1000, -700, 300]
FAR = [4096, 0, 0]


def test_neighbor_limit(data):
    atom = run_atom(data, [NEAR] * 65)
    assert len(atom["neighbors"]) == 64 and atom["overflow"] and atom["fates"][-1] == "overflow"

    # only records within the cutoff count toward the limit
    atom = run_atom(data, [FAR] * 10 + [NEAR] * 60)
    assert len(atom["neighbors"]) == 60 and not atom["overflow"]
    atom = run_atom(data, [NEAR] * 64 + [FAR] * 3)
    assert len(atom["neighbors"]) == 64 and not atom["overflow"]
    atom = run_atom(data, [NEAR] * 66 + [FAR])
    assert atom["fates"].count("overflow") == 2 and atom["fates"][-1] == "beyond"


def test_close_tokens(data):
    tables, weights = data
    engine = nnp_model.Engine(tables, weights)
    engine.keep_atoms = True

    # `last` on a dropped record still closes the atom
    engine.send([record(0, 3, 9, NEAR), record(1, 3, 9, FAR), record(1, 4, 9, NEAR)])
    assert [len(atom["neighbors"]) for atom in engine.atoms] == [1, 1]
    assert engine.atom_count == 2 and engine.nbr_count == 3

    # an atom without kept neighbors has D = 0, counts its energy and sends no pair record
    before = engine.e_run
    engine.send([record(0, 5, 9, FAR), record(1, 5, 9, FAR)])
    empty = engine.atoms[-1]
    assert empty["D"] == [0] * 32 and empty["pairs"] == []
    zero_fit = nm.fit_pass(nnp_model.unpack_weights(weights), [0] * 32)
    assert empty["e_atom"] == nm.wrap(zero_fit[0], 16)
    assert engine.e_run == before + empty["e_atom"] and engine.atom_count == 3
    assert engine.acc[5] == [0, 0, 0]

    # a drain with an open atom is refused
    engine.send([record(0, 6, 9, NEAR)])
    with pytest.raises(ValueError):
        engine.drain()


def test_pair_records(data):
    atom = run_atom(data, [[900, 400, -1200]], i=12)
    force = atom["neighbors"][0]["F"]
    assert atom["pairs"] == [(13, [-force[2], -force[1], -force[0]]), (12, [force[2], force[1], force[0]])]
    assert any(force)


# force accumulator and energy

def test_force_accumulator_wrap(data):
    tables, weights = data
    engine = nnp_model.Engine(tables, weights)
    engine.add_pair(9, [(1 << 20) - 1, -(1 << 20), 5])
    engine.add_pair(9, [1, -1, -5])
    assert engine.acc[9] == [-(1 << 20), (1 << 20) - 1, 0]

    # state lasts until the drain, which reads and clears every entry
    engine.add_pair(511, [1, 2, 3])
    engine.add_pair(511, [1, 2, 3])
    forces = engine.drain()
    assert forces[511] == [2, 4, 6] and forces[9] == [-(1 << 20), (1 << 20) - 1, 0]
    assert engine.drain() == [[0, 0, 0]] * 512 and engine.frame == 2
    assert nnp_model.unpack_force(nnp_model.pack_force(-1, 1 << 20, -(1 << 20))) == [-1, -(1 << 20), -(1 << 20)]


def test_energy_wrap_and_saturate(data):
    tables, _ = data
    weights = {"W1": [[0] * 32 for _ in range(16)], "W2": [[0] * 16 for _ in range(16)],
               "w3": [16] * 16, "b1": [0] * 16, "b2": [1100] * 16, "b3": 30}
    words = nnp_model.pack_weights(weights)
    assert nnp_model.unpack_weights(words) == weights

    # b2 = 1100 drives every a2 to 127, so e_raw = (30 << 4) + 16 * 16 * 127 = 32992
    for saturate, expected in ((False, 32992 - 65536), (True, 32767)):
        engine = nnp_model.Engine(tables, words, saturate_energy=saturate)
        engine.send([record(1, 1, 2, NEAR), record(1, 2, 1, FAR)])
        assert engine.e_run == 2 * expected
        assert engine.energy_overflow == saturate
        engine.drain()
        assert engine.e_frame == 2 * expected and engine.e_run == 0


def energy_weights(w3, b3):
    # b2 = 1100 drives every a2 to 127, so e_raw = (b3 << 4) + 127 * sum(w3)
    weights = {"W1": [[0] * 32 for _ in range(16)], "W2": [[0] * 16 for _ in range(16)],
               "w3": w3, "b1": [0] * 16, "b2": [1100] * 16, "b3": b3}
    return nnp_model.pack_weights(weights)


def one_atom_energy(tables, words, revision):
    engine = nnp_model.Engine(tables, words, revision=revision)
    engine.send([record(1, 1, 2, NEAR)])
    return engine.e_run, engine.energy_overflow


def test_revision_switch(data):
    tables, _ = data
    negative = energy_weights([-16] * 16, -30)

    # e_raw = -480 - 32512 = -32992: wraps in the base and ECO 1 revisions, saturates in ECO 2
    assert one_atom_energy(tables, negative, "base") == (-32992 + 65536, False)
    assert one_atom_energy(tables, negative, "eco1") == (-32992 + 65536, False)
    assert one_atom_energy(tables, negative, "eco2") == (-32768, True)
    assert nnp_model.Engine(tables, negative).revision == "base"
    with pytest.raises(ValueError):
        nnp_model.Engine(tables, negative, revision="eco3")


def test_saturation_bounds(data):
    tables, _ = data
    one = [1] + [0] * 15
    zero = [0] * 16

    # the flag is set only where saturation changes the value
    cases = [(one, 2040, 32767, False), (zero, 2048, 32767, True),
             (zero, -2048, -32768, False), (one, -2056, -32768, True)]
    for w3, b3, expected, flag in cases:
        print("b3 %d, sum of w3 %d: e_atom %d, flag %d" % (b3, sum(w3), expected, flag))
        assert one_atom_energy(tables, energy_weights(w3, b3), "eco2") == (expected, flag)


def test_energy_run_wraps_from_preset(data):
    tables, _ = data

    # e_atom is 32767 in ECO 2 and 32992 - 65536 in the base revision (see above)
    words = energy_weights([16] * 16, 30)
    for revision, e_atom, start in (("eco2", 32767, (1 << 31) - 10), ("base", 32992 - 65536, -(1 << 31) + 10),
                                    ("base", 32992 - 65536, 40000)):
        engine = nnp_model.Engine(tables, words, revision=revision)
        engine.preset_energy(start + (1 << 32))
        assert engine.e_run == start
        engine.send([record(1, 1, 2, NEAR)])
        assert engine.e_run == nm.wrap(start + e_atom, 32)
        print("%s: E_run from %d to %d" % (revision, start, engine.e_run))
        engine.drain()
        assert engine.e_frame == nm.wrap(start + e_atom, 32) and engine.e_run == 0
    assert nm.wrap((1 << 31) - 10 + 32767, 32) == -(1 << 31) + 32757


def test_energy_flag_sticky_and_w1c(data):
    tables, _ = data
    engine = nnp_model.Engine(tables, energy_weights([16] * 16, 30), revision="eco2")
    engine.send([record(1, 1, 2, NEAR)])
    assert engine.read_status() == nnp_model.STATUS_ENERGY_OVERFLOW

    # the flag outlives the drain, ignores a write of 0 and clears on a write of 1
    engine.drain()
    engine.write_status(nnp_model.STATUS_NBR_OVERFLOW)
    assert engine.read_status() == nnp_model.STATUS_ENERGY_OVERFLOW
    engine.write_status(nnp_model.STATUS_ENERGY_OVERFLOW)
    assert engine.read_status() == 0

    # an atom after the clear sets it again, an atom within range does not
    engine.weights = nnp_model.unpack_weights(energy_weights([1] * 16, 0))
    engine.send([record(1, 3, 4, NEAR)])
    assert engine.read_status() == 0 and engine.e_run == 16 * 127
    engine.weights = nnp_model.unpack_weights(energy_weights([16] * 16, 30))
    engine.send([record(1, 5, 6, NEAR)])
    assert engine.read_status() == nnp_model.STATUS_ENERGY_OVERFLOW

    # the base revision never sets the bit
    base = nnp_model.Engine(tables, energy_weights([16] * 16, 30))
    base.send([record(1, 1, 2, NEAR)])
    assert base.read_status() == 0


def test_revisions_agree_on_cases():
    # Forces never depend on the revision, and the frame energy only where ECO 2 saturated an atom
    names = sorted(name for name in os.listdir(CASES_DIR) if os.path.exists(os.path.join(CASES_DIR, name, "case.txt")))
    assert names
    for name in names:
        case = nnp_model.read_case(os.path.join(CASES_DIR, name))
        base = nnp_model.Engine(case["tables"], case["weights"], case["rc2"])
        eco = nnp_model.Engine(case["tables"], case["weights"], case["rc2"], revision="eco2")
        overflows = 0
        for records in case["frames"]:
            eco.clear_energy_overflow()
            base.send(records)
            eco.send(records)
            assert base.drain() == eco.drain(), name
            if eco.energy_overflow:
                overflows += 1
            else:
                assert base.e_frame == eco.e_frame, name
        print("case %s: %d frames, %d with energy overflow" % (name, len(case["frames"]), overflows))


def test_weight_layout():
    rnd = random.Random(4)
    weights = {"W1": [[rnd.randint(-128, 127) for _ in range(32)] for _ in range(16)],
               "W2": [[rnd.randint(-128, 127) for _ in range(16)] for _ in range(16)],
               "w3": [rnd.randint(-128, 127) for _ in range(16)],
               "b1": [rnd.randint(-32768, 32767) for _ in range(16)],
               "b2": [rnd.randint(-32768, 32767) for _ in range(16)], "b3": -2}
    words = nnp_model.pack_weights(weights)
    assert nnp_model.unpack_weights(words) == weights
    assert (words[2 * 5 + 1] >> 24) & 0xFF == weights["W1"][11][5] & 0xFF
    assert (words[64 + 2 * 3] >> 56) & 0xFF == weights["W2"][7][3] & 0xFF
    assert (words[100] >> 32) & 0xFFFF == weights["b1"][10] & 0xFFFF
    assert words[106] == 0xFFFE


def test_detail_mirrors(data):
    tables, weights = data
    events = Counter()
    records = [record(int(n == 19), 30, n, [300 + 150 * n, -90 * n, 1000 - 40 * n]) for n in range(20)]
    atom = nnp_model.process_atom(records, tables, nnp_model.unpack_weights(weights), nm.RC2_DEFAULT,
                                  events=events)
    assert "atom i=30" in nnp_model.format_atom(atom)


# case files

def test_table_data():
    for c, peak in enumerate(gen_cases.check_channels()):
        assert all(p < limit for p, limit in zip(peak, gen_cases.CHANNEL_LIMITS)), c


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_current(data, name):
    tables, weights = data
    files, _ = gen_cases.render_case(name, tables, weights)
    directory = os.path.join(CASES_DIR, name)
    print("case %s: %d files in %s" % (name, len(files), directory))
    assert sorted(os.listdir(directory)) == sorted(files)
    for filename, text in sorted(files.items()):
        with open(os.path.join(directory, filename)) as handle:
            on_disk = handle.read().splitlines()
        expected = text.splitlines()
        first = next((n for n, pair in enumerate(zip(on_disk, expected)) if pair[0] != pair[1]),
                     min(len(on_disk), len(expected)))
        assert on_disk == expected, "%s/%s line %d differs from the generator: rerun model/gen_cases.py" % (
            name, filename, first + 1)


def test_edge_case_expectations():
    case = nnp_model.read_case(os.path.join(CASES_DIR, "edge"))
    assert case["settings"]["overflow_f0"] == "1"
    engine = nnp_model.Engine(case["tables"], case["weights"], case["rc2"])
    engine.keep_atoms = True
    engine.send(case["frames"][0])
    forces = engine.drain()
    kept = {atom["i"]: len(atom["neighbors"]) for atom in engine.atoms}
    assert kept[20] == 11 and kept[30] == 0 and kept[50] == 64 and kept[60] == 60 and kept[70] == 1
    assert kept[80] == 0 and kept[90] == 64
    assert [nnp_model.pack_force(*force) for force in forces] == case["expect"][0]
    assert str(engine.e_frame) == case["settings"]["energy_f0"]
