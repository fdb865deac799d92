"""Logrunner-NNP engine model"""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nnp_math as nm  # noqa: E402


ATOMS = 512
TABLE_WORDS = 1024
WEIGHT_WORDS = 128
CHANNELS = 8
DESCRIPTOR_SIZE = 32
FORCE_BITS = 21
ENERGY_BITS = 32

# Revisions of the design, and whether each saturates the atom energy. ECO 1
# changes only which lane wins a table bank, which no result shows.
REVISIONS = {"base": False, "eco1": False, "eco2": True}
STATUS_NBR_OVERFLOW = 1 << 3
STATUS_ENERGY_OVERFLOW = 1 << 4


def saturates_energy(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r, expected one of %s" % (revision, ", ".join(REVISIONS)))
    return REVISIONS[revision]


# weight memory layout

def _signed_byte(word, n):
    return nm.sext((word >> (8 * n)) & 0xFF, 8)


def _signed_half(word, n):
    return nm.sext((word >> (16 * n)) & 0xFFFF, 16)


def unpack_weights(words):
    """Weight dictionary of nnp_math.fit_pass from the 128 words of the weight memory."""
    w1 = [[0] * 32 for _ in range(16)]
    w2 = [[0] * 16 for _ in range(16)]
    for i in range(32):
        for h in range(2):
            for n in range(8):
                w1[8 * h + n][i] = _signed_byte(words[2 * i + h], n)
    for i in range(16):
        for h in range(2):
            for n in range(8):
                w2[8 * h + n][i] = _signed_byte(words[64 + 2 * i + h], n)
    w3 = [_signed_byte(words[96 + j // 8], j % 8) for j in range(16)]
    b1 = [_signed_half(words[98 + j // 4], j % 4) for j in range(16)]
    b2 = [_signed_half(words[102 + j // 4], j % 4) for j in range(16)]
    b3 = _signed_half(words[106], 0)
    return {"W1": w1, "W2": w2, "w3": w3, "b1": b1, "b2": b2, "b3": b3}


def pack_weights(weights):
    words = [0] * WEIGHT_WORDS

    def put_byte(index, n, value):
        assert -128 <= value <= 127, value
        words[index] |= (value & 0xFF) << (8 * n)

    def put_half(index, n, value):
        assert -32768 <= value <= 32767, value
        words[index] |= (value & 0xFFFF) << (16 * n)

    for i in range(32):
        for j in range(16):
            put_byte(2 * i + j // 8, j % 8, weights["W1"][j][i])
    for i in range(16):
        for j in range(16):
            put_byte(64 + 2 * i + j // 8, j % 8, weights["W2"][j][i])
    for j in range(16):
        put_byte(96 + j // 8, j % 8, weights["w3"][j])
        put_half(98 + j // 4, j % 4, weights["b1"][j])
        put_half(102 + j // 4, j % 4, weights["b2"][j])
    put_half(106, 0, weights["b3"])
    return words


# force words

def pack_force(fz, fy, fx):
    """Expected-force word {1'b0, fz, fy, fx} of the case files."""
    mask = (1 << FORCE_BITS) - 1
    return ((fz & mask) << 42) | ((fy & mask) << 21) | (fx & mask)


def unpack_force(word):
    return [nm.sext((word >> shift) & ((1 << FORCE_BITS) - 1), FORCE_BITS) for shift in (42, 21, 0)]


def pack_force_record(last, frame, atom, fz, fy, fx):
    """80-bit record on force_data."""
    return ((last & 1) << 79) | ((frame & 0x7F) << 72) | ((atom & 0x1FF) << 63) | pack_force(fz, fy, fx)


# detail mirrors of the arithmetic

def _clip(events, name, value, bits):
    result = nm.sat(value, bits)
    if events is not None and result != value:
        events[name] += 1
    return result


def switch_detail(dx, dy, dz, r2, events=None):
    """nnp_math.switch with its clamps counted in events."""
    result = nm.switch(dx, dy, dz, r2)
    if events is not None:
        q = max(r2, 1 << 14)
        e = (q.bit_length() - 1) // 2
        qn = q << (2 * (11 - e))
        a, b, c = nm.INV_ROM[qn >> 19]
        yn = nm.horner(a, b, c, (qn >> 7) & 4095)
        if yn < 0 or yn > (1 << 17) - 1:
            events["switch.yn_clamp"] += 1
        if result["inv"] == 65535:
            events["switch.inv_clamp"] += 1
        for d in (dx, dy, dz):
            _clip(events, "switch.u_sat16", (d * result["inv"]) >> 9, 16)
        for um in result["u"]:
            _clip(events, "switch.R_sat16", (result["s"] * um) >> 15, 16)
        if ((1 << 24) - r2) >> 9 > 32767:
            events["switch.om_clamp"] += 1
        if (r2 * result["inv"]) >> 20 > 32767:
            events["switch.rr_clamp"] += 1
    return result


def embed_detail(word, t, events=None):
    g, gd = nm.embed(word, t)
    if events is not None:
        a, b, c = nm.table_fields(word)
        _clip(events, "lane.G_sat12", nm.horner(a, b, c, t) >> 14, 12)
        _clip(events, "lane.GD_sat12", (((a * t) >> 11) + b) >> 12, 12)
    return g, gd


def fit_detail(weights, desc, events=None):
    """Every intermediate of nnp_math.fit_pass, checked against it."""
    x = [_clip(events, "fit.x_sat8", v >> 5, 8) for v in desc]
    h1 = [(weights["b1"][j] << 4) + sum(weights["W1"][j][i] * x[i] for i in range(32)) for j in range(16)]
    a1 = [max(0, min(127, h >> 7)) for h in h1]
    m1 = [0 < h < (127 << 7) for h in h1]
    h2 = [(weights["b2"][j] << 4) + sum(weights["W2"][j][i] * a1[i] for i in range(16)) for j in range(16)]
    a2 = [max(0, min(127, h >> 7)) for h in h2]
    m2 = [0 < h < (127 << 7) for h in h2]
    e_raw = (weights["b3"] << 4) + sum(weights["w3"][j] * a2[j] for j in range(16))
    g2 = [weights["w3"][j] if m2[j] else 0 for j in range(16)]
    g1 = [_clip(events, "fit.g1_sat16", sum(weights["W2"][j][i] * g2[j] for j in range(16)), 16)
          if m1[i] else 0 for i in range(16)]
    gx = [sum(weights["W1"][j][i] * g1[j] for j in range(16)) for i in range(32)]
    grad = [_clip(events, "fit.grad_sat16", v >> 6, 16) for v in gx]
    reference = nm.fit_pass(weights, desc)
    assert (e_raw, grad) == reference, "fit_detail disagrees with nnp_math.fit_pass"
    if events is not None:
        for name, layer in (("a1", a1), ("a2", a2)):
            for value in layer:
                events["fit.%s_%s" % (name, "zero" if value == 0 else "full" if value == 127 else "mid")] += 1
    return {"x": x, "h1": h1, "a1": a1, "h2": h2, "a2": a2, "e_raw": e_raw,
            "g2": g2, "g1": g1, "gx": gx, "grad": grad}


def pair_force_detail(grad, g_vals, gd_vals, dx, dy, dz, events=None):
    """Every intermediate of nnp_math.pair_force, checked against it."""
    r2 = dx * dx + dy * dy + dz * dz
    sw = nm.switch(dx, dy, dz, r2)
    big_r = sw["R"]
    u = sw["u"]
    a_c = [_clip(events, "reverse.A_sat18", sum(grad[4 * c + k] * big_r[k] for k in range(4)) >> 14, 18)
           for c in range(8)]
    b_k = [_clip(events, "reverse.B_sat18", sum(grad[4 * c + k] * g_vals[c] for c in range(8)) >> 10, 18)
           for k in range(4)]
    p = _clip(events, "reverse.P_sat24", sum(a_c[c] * gd_vals[c] for c in range(8)) >> 5, 24)
    bu = _clip(events, "reverse.Bu_sat24", (b_k[1] * u[0] + b_k[2] * u[1] + b_k[3] * u[2]) >> 14, 24)
    radial = _clip(events, "reverse.radial_sat24", b_k[0] + bu, 24)
    t_val = _clip(events, "reverse.T_sat24", (p << 1) - ((sw["om"] * radial) >> 13), 24)
    sinv = (sw["s"] * sw["inv"]) >> 15
    x_val = _clip(events, "reverse.X_sat24", ((sw["rr"] * t_val) >> 15) - ((sinv * bu) >> 11), 24)
    force = [_clip(events, "reverse.F_sat21", (((u[m] * x_val) >> 14) + ((sinv * b_k[m + 1]) >> 11)) >> 2, 21)
             for m in range(3)]
    assert force == nm.pair_force(grad, g_vals, gd_vals, dx, dy, dz), \
        "pair_force_detail disagrees with nnp_math.pair_force"
    return {"A": a_c, "B": b_k, "P": p, "Bu": bu, "radial": radial, "T": t_val, "sinv": sinv, "X": x_val,
            "F": force}


# one atom

def forward_atom(records, tables, rc2, events=None):
    """Geometry, neighbor limit, embedding and contraction of one atom's records (send order)."""
    unpacked = [nm.unpack_record(word) for word in records]
    atom_index = unpacked[0][1]
    if any(fields[1] != atom_index for fields in unpacked):
        raise ValueError("records of one atom disagree on i (first i = %d)" % atom_index)
    if not unpacked[-1][0] or any(fields[0] for fields in unpacked[:-1]):
        raise ValueError("an atom must end on its only record with last set")

    neighbors = []
    fates = []
    overflow = False
    d_acc = [0] * DESCRIPTOR_SIZE
    for last, _, j, dx, dy, dz in unpacked:
        r2, in_cutoff, seg, t = nm.geometry(dx, dy, dz, rc2)
        if not in_cutoff:
            fates.append("beyond")
            continue
        if len(neighbors) == nm.NEIGHBOR_LIMIT:
            fates.append("overflow")
            overflow = True
            continue
        fates.append("kept")

        sw = switch_detail(dx, dy, dz, r2, events)
        g_vals = []
        gd_vals = []
        for c in range(CHANNELS):
            g, gd = embed_detail(tables[8 * seg + c], t, events)
            g_vals.append(g)
            gd_vals.append(gd)

        for c in range(CHANNELS):
            for k in range(4):
                total = d_acc[4 * c + k] + nm.contract_term(g_vals[c], sw["R"][k])
                d_acc[4 * c + k] = nm.wrap(total, nm.D_ACC_BITS)
                if events is not None and d_acc[4 * c + k] != total:
                    events["contract.D_wrap24"] += 1

        neighbors.append({"j": j, "dx": dx, "dy": dy, "dz": dz, "r2": r2, "seg": seg, "t": t,
                          "switch": sw, "G": g_vals, "GD": gd_vals})

    dout = [_clip(events, "contract.Dout_sat16", value >> 4, 16) for value in d_acc]
    assert dout == [nm.descriptor_out(value) for value in d_acc]
    return {"i": atom_index, "records": len(records), "fates": fates, "neighbors": neighbors,
            "overflow": overflow, "D": d_acc, "Dout": dout}


def reverse_atom(atom, grad, events=None):
    """Pair-force records (atom, [fz, fy, fx]) of one atom: -F to j per neighbor, then the sum to i."""
    pairs = []
    total = [0, 0, 0]
    for neighbor in atom["neighbors"]:
        if events is None:
            force = nm.pair_force(grad, neighbor["G"], neighbor["GD"],
                                  neighbor["dx"], neighbor["dy"], neighbor["dz"])
        else:
            detail = pair_force_detail(grad, neighbor["G"], neighbor["GD"],
                                       neighbor["dx"], neighbor["dy"], neighbor["dz"], events)
            force = detail["F"]
            neighbor["reverse"] = detail
        neighbor["F"] = force
        pairs.append((neighbor["j"], [nm.wrap(-force[m], FORCE_BITS) for m in (2, 1, 0)]))
        total = [total[m] + force[m] for m in range(3)]
    if atom["neighbors"]:
        pairs.append((atom["i"], [nm.wrap(total[m], FORCE_BITS) for m in (2, 1, 0)]))
    return pairs


def process_atom(records, tables, weights, rc2, saturate_energy=False, events=None):
    atom = forward_atom(records, tables, rc2, events)
    fit = fit_detail(weights, atom["Dout"], events)
    e_atom, energy_overflow = nm.atom_energy(fit["e_raw"], saturate_energy)
    if events is not None and not saturate_energy and e_atom != fit["e_raw"]:
        events["fit.e_wrap16"] += 1
    atom.update({"fit": fit, "grad": fit["grad"], "e_atom": e_atom, "energy_overflow": energy_overflow})
    atom["pairs"] = reverse_atom(atom, fit["grad"], events)
    return atom


# whole engine

class Engine:
    """Whole engine at transaction level. Atoms are processed when their `last` record arrives."""

    def __init__(self, tables, weights, rc2=nm.RC2_DEFAULT, saturate_energy=False, events=None, revision="base"):
        assert len(tables) == TABLE_WORDS and len(weights) == WEIGHT_WORDS
        self.tables = list(tables)
        self.weights = unpack_weights(weights)
        self.rc2 = rc2
        self.revision = revision
        self.saturate_energy = saturate_energy or saturates_energy(revision)
        self.events = events
        self.keep_atoms = False
        self.atoms = []
        self.acc = [[0, 0, 0] for _ in range(ATOMS)]
        self.e_run = 0
        self.e_frame = 0
        self.frame = 0
        self.nbr_overflow = False
        self.energy_overflow = False
        self.nbr_count = 0
        self.atom_count = 0
        self.open_records = []

    def send(self, records):
        for word in records:
            self.nbr_count = (self.nbr_count + 1) & 0xFFFFFFFF
            self.open_records.append(word)
            if word >> 63:
                self._close(self.open_records)
                self.open_records = []

    def _close(self, records):
        atom = process_atom(records, self.tables, self.weights, self.rc2, self.saturate_energy, self.events)
        self.nbr_overflow |= atom["overflow"]
        self.energy_overflow |= atom["energy_overflow"]
        self.e_run = nm.wrap(self.e_run + atom["e_atom"], ENERGY_BITS)
        self.atom_count = (self.atom_count + 1) & 0xFFFFFFFF
        for index, force in atom["pairs"]:
            self.add_pair(index, force)
        if self.keep_atoms:
            self.atoms.append(atom)

    def add_pair(self, index, force):
        """Force-accumulator update; force is [fz, fy, fx]."""
        entry = self.acc[index]
        for m in range(3):
            total = entry[m] + force[m]
            entry[m] = nm.wrap(total, FORCE_BITS)
            if self.events is not None and entry[m] != total:
                self.events["accum.wrap21"] += 1

    def drain(self):
        """Sweep: latch the frame energy, read and clear every entry. Returns 512 [fz, fy, fx]."""
        if self.open_records:
            raise ValueError("drain with an open atom: the model needs its last record first")
        self.e_frame = self.e_run
        self.e_run = 0
        forces = self.acc
        self.acc = [[0, 0, 0] for _ in range(ATOMS)]
        self.frame = (self.frame + 1) & 0x7F
        return forces

    def preset_energy(self, value):
        """Load E_run, as a testbench does to reach its wrap without 65,536 atoms."""
        self.e_run = nm.wrap(value, ENERGY_BITS)

    def clear_nbr_overflow(self):
        self.nbr_overflow = False

    def clear_energy_overflow(self):
        self.energy_overflow = False

    def read_status(self):
        """Sticky bits of STATUS. The other bits depend on timing, which the model leaves out."""
        return (STATUS_NBR_OVERFLOW if self.nbr_overflow else 0) | \
            (STATUS_ENERGY_OVERFLOW if self.energy_overflow else 0)

    def write_status(self, value):
        """Write 1 to clear, as at STATUS."""
        if value & STATUS_NBR_OVERFLOW:
            self.clear_nbr_overflow()
        if value & STATUS_ENERGY_OVERFLOW:
            self.clear_energy_overflow()


def split_atoms(records):
    atoms = []
    current = []
    for word in records:
        current.append(word)
        if word >> 63:
            atoms.append(current)
            current = []
    if current:
        raise ValueError("records after the last `last` of the frame")
    return atoms


# case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(directory):
    settings = {}
    with open(os.path.join(directory, "case.txt")) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                key, value = text.split()
                settings[key] = value
    frames = int(settings["frames"])
    return {
        "tables": read_hex(os.path.join(directory, "tables.hex")),
        "weights": read_hex(os.path.join(directory, "weights.hex")),
        "rc2": int(settings["rc2"], 16),
        "settings": settings,
        "frames": [read_hex(os.path.join(directory, "records_f%d.hex" % f)) for f in range(frames)],
        "expect": [read_hex(os.path.join(directory, "expect_f%d.hex" % f)) for f in range(frames)],
    }


# trace printout

def _row(label, values):
    return "  %-8s %s" % (label, " ".join("%d" % v for v in values))


def format_atom(atom):
    lines = ["atom i=%d  records=%d  kept=%d  beyond=%d  overflow_dropped=%d" % (
        atom["i"], atom["records"], len(atom["neighbors"]), atom["fates"].count("beyond"),
        atom["fates"].count("overflow"))]
    for n, neighbor in enumerate(atom["neighbors"]):
        sw = neighbor["switch"]
        lines.append("neighbor %d  j=%d  d=(%d, %d, %d)  r2=0x%07x  seg=%d  t=%d" % (
            n, neighbor["j"], neighbor["dx"], neighbor["dy"], neighbor["dz"], neighbor["r2"], neighbor["seg"],
            neighbor["t"]))
        lines.append("  inv=%d  u=%s  om=%d  s=%d  R=%s  rr=%d" % (
            sw["inv"], sw["u"], sw["om"], sw["s"], sw["R"], sw["rr"]))
        lines.append(_row("G", neighbor["G"]))
        lines.append(_row("GD", neighbor["GD"]))
    lines.append("descriptor (index 4c+k)")
    lines.append(_row("D", atom["D"]))
    lines.append(_row("Dout", atom["Dout"]))
    fit = atom["fit"]
    for name in ("x", "h1", "a1", "h2", "a2", "g2", "g1", "gx", "grad"):
        lines.append(_row(name, fit[name]))
    lines.append("  e_raw=%d  e_atom=%d  energy_overflow=%d" % (fit["e_raw"], atom["e_atom"],
                                                               atom["energy_overflow"]))
    for n, neighbor in enumerate(atom["neighbors"]):
        detail = neighbor["reverse"]
        lines.append("reverse %d  j=%d  A=%s  B=%s  P=%d  Bu=%d  radial=%d  T=%d  sinv=%d  X=%d  F(x,y,z)=%s" % (
            n, neighbor["j"], detail["A"], detail["B"], detail["P"], detail["Bu"], detail["radial"], detail["T"],
            detail["sinv"], detail["X"], detail["F"]))
    lines.append("pair records (atom: fz fy fx)")
    for index, force in atom["pairs"]:
        lines.append("  %3d: %d %d %d" % (index, force[0], force[1], force[2]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run a case through the engine model.")
    parser.add_argument("case", help="case directory (tests/cases/NAME)")
    parser.add_argument("--frame", type=int, default=0, help="frame of --atom")
    parser.add_argument("--atom", type=int, help="print the trace of the first atom with this index")
    parser.add_argument("--saturate-energy", action="store_true", help="saturate e_atom (ECO 2)")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="base",
                        help="design revision; eco2 saturates e_atom as --saturate-energy does")
    args = parser.parse_args()
    saturate = args.saturate_energy or saturates_energy(args.revision)

    case = read_case(args.case)
    if args.atom is not None:
        atoms = [atom for atom in split_atoms(case["frames"][args.frame])
                 if nm.unpack_record(atom[0])[1] == args.atom]
        if not atoms:
            sys.exit("no atom %d in frame %d" % (args.atom, args.frame))
        weights = unpack_weights(case["weights"])
        atom = process_atom(atoms[0], case["tables"], weights, case["rc2"], saturate, Counter())
        print(format_atom(atom))
        return

    engine = Engine(case["tables"], case["weights"], case["rc2"], saturate)
    mismatches = 0
    for f, records in enumerate(case["frames"]):
        engine.clear_energy_overflow()
        start = "energy_start_f%d" % f
        if start in case["settings"]:
            engine.preset_energy(int(case["settings"][start]))
        engine.send(records)
        forces = engine.drain()
        words = [pack_force(*force) for force in forces]
        bad = [a for a in range(ATOMS) if words[a] != case["expect"][f][a]]
        mismatches += len(bad)
        print("frame %d: records %d  atoms %d  E_frame %d  overflow %d  energy overflow %d  force mismatches %d%s" % (
            f, len(records), len(split_atoms(records)), engine.e_frame, engine.nbr_overflow, engine.energy_overflow,
            len(bad), "  first at atom %d" % bad[0] if bad else ""))

        # A frame without energy overflow has the same energy in both revisions
        key = "energy_f%d" % f
        if saturate and ("energy_saturated_f%d" % f in case["settings"] or engine.energy_overflow):
            key = "energy_saturated_f%d" % f
        if str(engine.e_frame) != case["settings"].get(key):
            print("frame %d: E_frame differs from %s in case.txt (%s)" % (f, key, case["settings"].get(key)))
            mismatches += 1
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
