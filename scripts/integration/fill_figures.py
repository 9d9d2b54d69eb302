# usage: fill_figures.py FIGURES.json SOURCE.rst OUTPUT.rst [NAME=TEXT ...]
# replaces each FIGURE(name) of SOURCE by the figure whose key, in lower case with every run of
# other characters than letters and digits made one underscore, is name. NAME=TEXT sets a text
# in place of the JSON. Names that cannot be filled stay in OUTPUT and are listed, and the exit
# status is then 1.
import json
import re
import sys


def key_name(key):
    return re.sub(r"[^a-z0-9]+", "_", key.lower()).strip("_")


def ns(value):
    return f"{value:.3f} ns"


def count(value):
    return f"{value:,}"


def span(value):
    low, high = value
    return f"{low:.3f}" if f"{low:.3f}" == f"{high:.3f}" else f"{low:.3f} to {high:.3f}"


def corner_point(value):
    return f"({value[0]:,.2f}, {value[1]:,.2f})"


def worst_optimism(value):
    difference, places = value
    where = " and ".join(f"``{port}`` {check} at {corner}" for port, corner, check in places)
    return f"{difference:.3f} ns ({where})"


def chain_lengths(value):
    clk = {length for _, clock, length in value if clock == "clk"}
    ring = {length for _, clock, length in value if clock == "ring_clk"}
    if len(clk) != 1 or len(ring) != 1:
        return ", ".join(f"{length:,} (chain {number})" for number, _, length in value)
    return f"{clk.pop():,} flops on each ``clk`` chain and {ring.pop():,} on the ``ring_clk`` chain"


def scan_shift(value):
    verdict, chains, bits = value
    if verdict != "PASS" or len(bits) != 1:
        return f"{verdict} on {chains} chains"
    return f"PASS, with a {bits[0]}-bit pattern through every chain after exactly its length in shifts"


def rule_check(value):
    verdict, offenders = value
    if not any(offenders.values()):
        return f"{verdict}, with no offender on the reserved tracks, the clock trunks or the padding"
    return (f"{verdict}, with {offenders['reserved']} reserved-track, {offenders['trunk']} trunk "
            f"and {offenders['padding']} padding offenders")


def macro_rules(value):
    verdict, markers, macros = value
    if markers == 0:
        return f"{verdict}, with no marker over the {macros} SRAMs"
    return f"{verdict}, with {markers} markers over the {macros} SRAMs"


formats = [
    (r"release_commit", str),
    (r"signoff_verdict", lambda value: f"SIGNOFF {value}"),
    (r"clock_cell_.*", corner_point),
    (r"clock_tree_(sram_)?sinks", count),
    (r"clock_tree_(earliest|mean|latest|skew|insertion)", ns),
    (r"port_registers_.*_count", count),
    (r"port_registers_.*_(ss|ff)", ns),
    (r"mean_arrival_.*_(ss|tt|ff)", ns),
    (r"liberty_(ss|ff)_.*", span),
    (r"read_back_.*_(derated|nominal)", span),
    (r"read_back_worst_optimism", worst_optimism),
    (r"read_back_optimistic_count", lambda value: "no" if value == 0 else count(value)),
    (r"lef_open_tracks", count),
    (r"chain_lengths_final", chain_lengths),
    (r"scan_shift_result", scan_shift),
    (r"sdc_(func|shift)_.*_reference", lambda value: f"``{value.removesuffix('/CLK')}``"),
    (r"rule_check", rule_check),
    (r"macro_rules", macro_rules),
    (r"synthesized_cells|decap_cells|spare_clusters|spare_cells", count),
    (r"power|sram_power", lambda value: f"{value:.1f} mW"),
    (r"sram_power_range", lambda value: f"{value[0]:.1f} to {value[1]:.1f} mW"),
    (r"ir_drop_(vdd|vss)", lambda value: f"{value[1]:.2f} mV"),
    (r"ir_share_ratio", lambda value: f"{value:.1f}"),
    (r"decap_capacitance", lambda value: f"{value / 1000:.1f} nF"),
]

figures_path, source_path, output_path, *settings = sys.argv[1:]
figures = {}
problems = []
for key, value in json.load(open(figures_path)).items():
    name = key_name(key)
    if name in figures:
        problems.append(f"{name}: keys {figures[name][0]!r} and {key!r} give the same name")
    figures[name] = (key, value)
texts = {}
for setting in settings:
    name, text = setting.split("=", 1)
    texts[name] = text

unfilled = {}


def fill(match):
    name = match.group(1)
    if name in texts:
        return texts[name]
    if name not in figures:
        unfilled[name] = "no such figure"
        return match.group(0)
    key, value = figures[name]
    function = next((function for pattern, function in formats if re.fullmatch(pattern, name)), None)
    if function is None:
        unfilled[name] = f"no format for {key!r}"
        return match.group(0)
    try:
        return function(value)
    except (TypeError, ValueError, KeyError, IndexError) as error:
        unfilled[name] = f"{key!r} = {value!r} does not fit its format ({error})"
        return match.group(0)


source = open(source_path).read()
names = re.findall(r"FIGURE\(([a-z0-9_]*)\)", source)
output = re.sub(r"FIGURE\(([a-z0-9_]*)\)", fill, source)
open(output_path, "w").write(output)
for name, text in sorted(texts.items()):
    print(f"set {name} = {text}")
for problem in problems:
    print(f"FAIL {problem}")
for name, reason in sorted(unfilled.items()):
    print(f"unfilled {name}: {reason}")
left = len(re.findall(r"FIGURE\(", output))
print(f"{'FAIL' if unfilled or problems or left else 'PASS'} fill, {len(names)} placeholders of {len(set(names))} names, "
      f"{len(unfilled)} names unfilled, {left} placeholders left")
sys.exit(1 if unfilled or problems or left else 0)
