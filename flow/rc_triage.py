#!/usr/bin/env python3
import argparse
import csv
import os
import re

import numpy as np

BASE = "results/ihp-sg13g2/alc/base"
SIGNOFF = "eco_parasitics/parasitics"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FLOW_CORNERS = ("slow", "fast")
UNIT = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
PIN_VIA_CUTS = ["Via2", "Via3", "Via4"]

# platform figures: wire kohm/um and pF/um, layer ohm/um and fF/um, cut ohm
OLD_WIRE = {"signal": (2.07259e-03, 1.73072e-04), "clock": (2.48603e-03, 1.44812e-04)}
OLD_PIN_VIA = 2.0e-3
OLD_LAYER = {"Metal1": (8.54576, 1e-7), "Metal2": (2.53519, 0.169121), "Metal3": (1.54329, 0.182832),
             "Metal4": (0.631424, 0.166454), "Metal5": (0.684051, 0.0857431)}
OLD_VIA = {"Via1": 2.0, "Via2": 2.0, "Via3": 2.0, "Via4": 2.0, "TopVia1": 0.4, "TopVia2": 0.22}


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Per net: total capacitance (ground plus coupling) in pF, sum of resistors in ohm, pins."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    _, name, total = line.split()
                    net = plain(names.get(name, name))
                    nets[net] = [float(total) * c_scale, 0.0, 0]
                    section = None
                elif word == "*RES":
                    section = "res"
                elif word == "*CONN":
                    section = "conn"
                elif word in ("*I", "*P") and section == "conn":
                    nets[net][2] += 1
                elif word in ("*CAP", "*END"):
                    section = None
                elif word == "*C_UNIT":
                    _, value, unit = line.split()
                    c_scale = float(value) * UNIT[unit.upper()]
                elif word == "*R_UNIT":
                    _, value, unit = line.split()
                    r_scale = float(value) * UNIT[unit.upper()]
                elif net is None and re.match(r"\*\d+ ", line):
                    key, name = line.split()
                    names[key] = name
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * r_scale
    return nets


def nnls(a, b, iterations=100):
    """Lawson-Hanson non-negative least squares."""
    n = a.shape[1]
    x = np.zeros(n)
    passive = np.zeros(n, bool)
    w = a.T @ (b - a @ x)
    for _ in range(iterations):
        if passive.all() or w[~passive].max() <= 1e-12 * max(1.0, abs(w).max()):
            break
        j = np.argmax(np.where(passive, -np.inf, w))
        passive[j] = True
        while True:
            z = np.zeros(n)
            z[passive] = np.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            mask = passive & (z <= 0)
            alpha = np.min(x[mask] / (x[mask] - z[mask]))
            x = x + alpha * (z - x)
            passive &= x > 1e-18
        w = a.T @ (b - a @ x)
    return x


def spread(measured, fitted):
    keep = measured > 0
    relative = np.abs(fitted[keep] - measured[keep]) / measured[keep]
    residual = np.sum((measured - fitted) ** 2)
    total = np.sum((measured - measured.mean()) ** 2)
    return {
        "median": float(np.median(relative)),
        "p90": float(np.percentile(relative, 90)),
        "r2": float(1 - residual / total),
        "sum": float(fitted.sum() / measured.sum()),
    }


def tech_lef_rc(path):
    """Per-layer r (ohm/um) and c (pF/um) at drawn width from the tech LEF."""
    figures = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2 and ";" not in line:
                layer = fields[1]
                figures[layer] = {}
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
                layer = None
            elif layer and fields[0] == "WIDTH" and len(fields) == 2:
                figures[layer]["width"] = float(fields[1])
            elif layer and fields[:2] == ["RESISTANCE", "RPERSQ"]:
                figures[layer]["rpersq"] = float(fields[2])
            elif layer and fields[0] == "RESISTANCE" and len(fields) == 2:
                figures[layer]["via"] = float(fields[1])
            elif layer and fields[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                figures[layer]["cpersq"] = float(fields[2])
            elif layer and fields[0] == "EDGECAPACITANCE":
                figures[layer]["edge"] = float(fields[1])
    rc = {}
    for name, f in figures.items():
        if "width" in f and "rpersq" in f:
            rc[name] = (f["rpersq"] / f["width"], f["cpersq"] * f["width"] + 2 * f["edge"])
        elif "via" in f:
            rc[name] = (f["via"], None)
    return rc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="flow folder of the routed run")
    parser.add_argument("--label", required=True, help="name of the run in the generated file")
    parser.add_argument("--dump", required=True, help="output of flow/rc_dump.tcl run with the platform RC")
    parser.add_argument("--check", help="output of flow/rc_dump.tcl with the fitted RC, compared with sign-off")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "set_rc.tcl"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    args = parser.parse_args()

    # routed wires and cuts
    with open(os.path.join(args.dump, "routed.csv")) as f:
        rows = list(csv.DictReader(f))
    names = [plain(row["net"]) for row in rows]
    kind = np.array([row["type"] for row in rows])
    length = np.array([[float(row[m]) for m in METALS] for row in rows])
    cuts = np.array([[float(row[v]) for v in CUTS] for row in rows])

    # parasitics per net
    sources = {
        "placement": os.path.join(args.dump, "placement_slow.spef"),
        "global_route": os.path.join(args.dump, "global_route_slow.spef"),
        "flow": os.path.join(args.run, BASE, "6_final.spef"),
    }
    for corner, name in CORNERS.items():
        sources["signoff_" + corner] = os.path.join(args.run, SIGNOFF, name + ".spef")
    parasitics = {}
    for key, path in sources.items():
        nets = read_spef(path)
        parasitics[key] = np.array([nets.get(n, (np.nan, np.nan, np.nan)) for n in names])
        missing = int(np.isnan(parasitics[key][:, 0]).sum())
        print(f"{key:16s} {len(nets):6d} nets, {missing} of the routed block missing  {path}")

    # length of the placement estimate from its capacitance: the dump has to be
    # made with the platform RC, whose wire c is divided out here. The estimate
    # gives most clock leaf nets the signal rc and not the clock rc, so tell the
    # two apart by the r/c ratio of each net rather than by the net's type.
    pins = parasitics["placement"][:, 2]
    wire_r = parasitics["placement"][:, 1] / 1e3 - OLD_PIN_VIA * pins
    ratio = wire_r / np.maximum(parasitics["placement"][:, 0], 1e-12)
    signal_ratio, clock_ratio = (r / c for r, c in (OLD_WIRE["signal"], OLD_WIRE["clock"]))
    rc_used = np.where(np.abs(ratio - clock_ratio) < np.abs(ratio - signal_ratio), "clock", "signal")
    rc_used = np.where(parasitics["placement"][:, 0] > 0, rc_used, kind)
    estimate = parasitics["placement"][:, 0] / np.where(rc_used == "clock", OLD_WIRE["clock"][1], OLD_WIRE["signal"][1])
    for wire in ("signal", "clock"):
        print(f"placement estimate with {wire} rc: {np.sum(rc_used == wire)} nets, "
              f"{np.sum((rc_used == wire) & (kind == 'clock'))} of them clock nets")
    routed = length.sum(axis=1)

    usable = np.isfinite(parasitics["signoff_slow"][:, 0]) & (routed > 0)
    for key in ("placement", "global_route", "flow"):
        usable &= np.isfinite(parasitics[key][:, 0])
    print(f"{usable.sum()} of {len(names)} nets used in the fits")

    # per-layer and per-cut fits
    design = np.hstack([length, cuts])[usable]
    lef = tech_lef_rc(args.lef)
    fits = {}
    for corner in CORNERS:
        measured = parasitics["signoff_" + corner][usable]
        c_columns = [i for i in range(len(METALS)) if length[usable, i].sum() > 0]
        r_columns = c_columns + [len(METALS) + i for i in range(len(CUTS)) if cuts[usable, i].sum() > 0]
        c_fit = np.zeros(len(METALS))
        c_fit[c_columns] = nnls(design[:, c_columns], measured[:, 0])
        r_fit = np.zeros(len(METALS) + len(CUTS))
        r_fit[r_columns] = nnls(design[:, r_columns], measured[:, 1])
        c_model = design[:, : len(METALS)] @ c_fit
        r_model = design @ r_fit
        fits[corner] = {
            "c": c_fit, "r": r_fit, "c_columns": c_columns, "r_columns": r_columns,
            "c_spread": spread(measured[:, 0], c_model), "r_spread": spread(measured[:, 1], r_model),
        }

        # effective wire rc per micron of the placement estimate. The placement
        # estimate adds one via per pin at the mean resistance of the cuts between
        # the routing layers (Via2 to Via4 for Metal2 to Metal5); take it off the
        # sign-off resistance before fitting r, the rest of the cuts go into r.
        # Fit c with each net weighted by the inverse of its length so that the
        # totals match; plain least squares follows the long nets and comes out low.
        # Fit r by plain least squares, since wire resistance only tells on long nets
        # and the short ones would pull r up with the cuts that remain per pin.
        pin_via = float(np.mean([r_fit[len(METALS) + CUTS.index(v)] for v in PIN_VIA_CUTS]))
        fits[corner]["pin_via"] = pin_via
        for wire in ("signal", "clock"):
            chosen = usable & (rc_used == wire) & (estimate > 0)
            x = estimate[chosen]
            c_target = parasitics["signoff_" + corner][chosen, 0]
            r_target = parasitics["signoff_" + corner][chosen, 1]
            r_pins = pin_via * pins[chosen]
            c_per = float(c_target.sum() / x.sum())
            r_per = float(x @ (r_target - r_pins) / (x @ x))
            fits[corner][wire] = {
                "c": c_per, "r": r_per, "nets": int(chosen.sum()),
                "c_spread": spread(c_target, c_per * x), "r_spread": spread(r_target, r_per * x + r_pins),
                "detour": float(routed[chosen].sum() / x.sum()),
                "cuts_per_pin": float(cuts[chosen].sum() / pins[chosen].sum()),
            }

    # table
    print()
    print("per-layer fit to sign-off, r ohm/um, c fF/um; via ohm per cut")
    print(f"{'layer':10s} {'um routed':>10s} {'cuts':>8s} " + " ".join(f"{c + ' r':>8s} {c + ' c':>8s}" for c in CORNERS)
          + f" {'old r':>7s} {'old c':>7s} {'lef r':>7s} {'lef c':>7s}")
    for i, metal in enumerate(METALS):
        cells = []
        for corner in CORNERS:
            fitted = i in fits[corner]["c_columns"]
            cells.append(f"{fits[corner]['r'][i]:8.3f} {fits[corner]['c'][i] * 1e3:8.4f}" if fitted else f"{'-':>8s} {'-':>8s}")
        old = OLD_LAYER.get(metal)
        old_text = f"{old[0]:7.3f} {old[1]:7.4f}" if old else f"{'-':>7s} {'-':>7s}"
        print(f"{metal:10s} {length[usable, i].sum():10.0f} {'':>8s} " + " ".join(cells)
              + f" {old_text} {lef[metal][0]:7.3f} {lef[metal][1] * 1e3:7.4f}")
    for i, cut in enumerate(CUTS):
        column = len(METALS) + i
        cells = []
        for corner in CORNERS:
            fitted = column in fits[corner]["r_columns"]
            cells.append(f"{fits[corner]['r'][column]:8.2f} {'':>8s}" if fitted else f"{'-':>8s} {'':>8s}")
        print(f"{cut:10s} {'':>10s} {cuts[usable, i].sum():8.0f} " + " ".join(cells)
              + f" {OLD_VIA[cut]:7.2f} {'':>7s} {lef[cut][0]:7.2f}")
    print()
    print("fit spread (relative error per net: median / 90th percentile; R^2; fitted sum / measured sum)")
    for corner in CORNERS:
        for what in ("c", "r"):
            fit_spread = fits[corner][what + "_spread"]
            print(f"  {corner:5s} layer {what}  {fit_spread['median']:6.3f} {fit_spread['p90']:6.3f}"
                  f"  R2 {fit_spread['r2']:6.3f}  sum {fit_spread['sum']:6.3f}")
    print()
    print("wire rc per um of placement estimate (r ohm/um, c fF/um; spread median / p90 / R^2)")
    for corner in CORNERS:
        for wire in ("signal", "clock"):
            wire_fit = fits[corner][wire]
            r_spread, c_spread = wire_fit["r_spread"], wire_fit["c_spread"]
            print(f"  {corner:5s} {wire:6s} nets {wire_fit['nets']:6d} routed/estimated {wire_fit['detour']:5.3f}"
                  f" cuts/pin {wire_fit['cuts_per_pin']:4.2f}"
                  f"  r {wire_fit['r']:7.4f} ({r_spread['median']:.3f} {r_spread['p90']:.3f} {r_spread['r2']:.3f})"
                  f"  c {wire_fit['c'] * 1e3:7.4f} ({c_spread['median']:.3f} {c_spread['p90']:.3f} {c_spread['r2']:.3f})"
                  f"  old r {OLD_WIRE[wire][0] * 1e3:.4f} c {OLD_WIRE[wire][1] * 1e3:.4f}")

    # totals
    print()
    print("totals over the fitted nets: C pF, R kohm")
    for key in ["placement", "global_route", "flow"] + ["signoff_" + c for c in CORNERS]:
        p = parasitics[key][usable]
        print(f"  {key:16s} C {p[:, 0].sum():9.2f}  R {p[:, 1].sum() / 1e3:9.1f}")
    old_c = np.array([OLD_LAYER.get(m, (0, 0))[1] * 1e-3 for m in METALS])
    old_r = np.array([OLD_LAYER.get(m, (0, 0))[0] for m in METALS] + [OLD_VIA[v] for v in CUTS])
    print(f"  platform layer rc on the routed wires and cuts  C {(design[:, : len(METALS)] @ old_c).sum():9.2f}"
          f"  R {(design @ old_r).sum() / 1e3:9.1f}")
    routed_wire_r = {corner: float((design[:, : len(METALS)] @ fits[corner]["r"][: len(METALS)]).sum()) for corner in CORNERS}
    for corner in CORNERS:
        via_r = float((design[:, len(METALS):] @ fits[corner]["r"][len(METALS):]).sum())
        print(f"  {corner:5s} fitted R split: wires {routed_wire_r[corner] / 1e3:9.1f}  cuts {via_r / 1e3:9.1f} kohm")

    # estimates with the fitted rc against sign-off
    if args.check:
        print()
        print("estimates with the fitted rc over sign-off: sum ratio, per-net median / p90 relative error")
        for corner in FLOW_CORNERS:
            for estimate_kind in ("placement", "global_route"):
                nets = read_spef(os.path.join(args.check, f"{estimate_kind}_{corner}.spef"))
                checked = np.array([nets.get(n, (np.nan, np.nan, np.nan)) for n in names])
                both = usable & np.isfinite(checked[:, 0])
                target = parasitics["signoff_" + corner][both]
                c = spread(target[:, 0], checked[both, 0])
                r = spread(target[:, 1], checked[both, 1])
                print(f"  {corner:5s} {estimate_kind:12s} nets {both.sum():6d}  C {c['sum']:6.3f} {c['median']:6.3f} {c['p90']:6.3f}"
                      f"  R {r['sum']:6.3f} {r['median']:6.3f} {r['p90']:6.3f}")

    # per-net table
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as f:
        writer = csv.writer(f)
        header = ["net", "type", "estimate_rc", "used", "pins", "estimate_um", "routed_um"] + [m + "_um" for m in METALS] + [v + "_cuts" for v in CUTS]
        for key in parasitics:
            header += [key + "_c_pf", key + "_r_ohm"]
        for corner in CORNERS:
            header += [f"layer_fit_{corner}_c_pf", f"layer_fit_{corner}_r_ohm", f"wire_fit_{corner}_c_pf", f"wire_fit_{corner}_r_ohm"]
        writer.writerow(header)
        full = np.hstack([length, cuts])
        layer_model = {c: (full[:, : len(METALS)] @ fits[c]["c"], full @ fits[c]["r"]) for c in CORNERS}
        for j, name in enumerate(names):
            row = [name, kind[j], rc_used[j], int(usable[j]), f"{pins[j]:.0f}", f"{estimate[j]:.3f}", f"{routed[j]:.3f}"]
            row += [f"{v:.3f}" for v in length[j]] + [f"{v:.0f}" for v in cuts[j]]
            for key in parasitics:
                row += [f"{parasitics[key][j, 0]:.6g}", f"{parasitics[key][j, 1]:.6g}"]
            for c in CORNERS:
                wire = fits[c][rc_used[j]]
                row += [f"{layer_model[c][0][j]:.6g}", f"{layer_model[c][1][j]:.6g}",
                        f"{wire['c'] * estimate[j]:.6g}", f"{wire['r'] * estimate[j] + fits[c]['pin_via'] * pins[j]:.6g}"]
            writer.writerow(row)
    print(f"\nper-net table {args.csv}")

    # rc for the flow
    lines = [f"# generated by flow/rc_triage.py from the routed block of {args.label} before its ECO, "
             f"its placement estimate and sign-off's extraction of it",
             "# a session may load one corner only"]
    for corner in FLOW_CORNERS:
        fit = fits[corner]
        c_scale = parasitics["signoff_" + corner][usable, 0].sum() / parasitics["signoff_typ"][usable, 0].sum()
        lines.append("")
        lines.append(f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{")
        for i, metal in enumerate(METALS):
            if i in fit["c_columns"] and fit["c"][i] > 0 and fit["r"][i] > 0:
                r, c = fit["r"][i], fit["c"][i]
            else:
                # layers the block does not route on keep the tech LEF figures, capacitance
                # scaled to the corner like the routed layers.
                r, c = lef[metal][0], lef[metal][1] * c_scale
            lines.append(f"  set_layer_rc -corner {corner} -layer {metal} -resistance {r / 1e3:.5E} -capacitance {c:.5E}")
        for i, cut in enumerate(CUTS):
            column = len(METALS) + i
            r = fit["r"][column] if column in fit["r_columns"] and fit["r"][column] > 0 else lef[cut][0]
            lines.append(f"  set_layer_rc -corner {corner} -via {cut} -resistance {r / 1e3:.5E}")
        for wire in ("signal", "clock"):
            wire_fit = fit[wire]
            lines.append(f"  set_wire_rc -corner {corner} -{wire} -resistance {wire_fit['r'] / 1e3:.5E}"
                         f" -capacitance {wire_fit['c']:.5E}")
        lines.append("}")
    with open(args.tcl, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"flow rc {args.tcl}")


if __name__ == "__main__":
    main()
