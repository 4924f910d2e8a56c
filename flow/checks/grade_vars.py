"""The grades' figures in constraints/grades.mk against each configuration's
func mode vars and its limits' clock.

Each grade's period, setup uncertainty and port delays are written twice:
once for synthesis, layout and the project's checks (grades.mk) and once as
the vars that sign-off passes to the constraints. This compares them figure by
figure, and the period and setup uncertainty with the grade's locked limits.
Run from the project's root, optionally with another grades file.
Exit 0 when all agree, 1 on a difference, 2 when a file or figure is missing.
"""
import re
import sys
import tomllib
from pathlib import Path

CONFIGS = {"136": ["signoff/subarray.toml", "signoff/rx_core.toml"],
           "160": ["signoff/subarray_160.toml", "signoff/rx_core_160.toml"]}


def grades(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"GRADE_(\d+)\s*:=\s*(.*)$", line)
        if match:
            figures[match.group(1)] = dict(item.split("=", 1) for item in match.group(2).split())
    return figures


def config(path):
    data = tomllib.loads(Path(path).read_text())
    limits = tomllib.loads(Path(data["include"]).read_text())
    func = [mode for mode in data.get("mode", []) if mode["name"] == "func"]
    if len(func) != 1:
        raise KeyError(f"{path}: no single func mode")
    clock = [c for c in limits["timing"]["clock"] if c["name"] == "clk_core"]
    if len(clock) != 1:
        raise KeyError(f"{data['include']}: no single clk_core entry")
    return func[0].get("vars", {}), clock[0]


def main():
    grades_file = sys.argv[1] if len(sys.argv) > 1 else "constraints/grades.mk"
    try:
        made = grades(grades_file)
        failed = 0
        for grade, paths in CONFIGS.items():
            if grade not in made:
                raise KeyError(f"grades.mk has no GRADE_{grade}")
            for path in paths:
                variables, clock = config(path)
                for name, value in made[grade].items():
                    if name in ("FE_INPUT_NS", "DM_PORT_NS") and "subarray" in path:
                        continue
                    if name not in variables:
                        print(f"FAIL {path}: {name} is not among the func mode's vars")
                        failed = 1
                    elif float(variables[name]) != float(value):
                        print(f"FAIL {path}: {name} = {variables[name]}, grades.mk {value}")
                        failed = 1
                if float(made[grade]["CORE_PERIOD_NS"]) != float(clock["period_ns"]):
                    print(f"FAIL {path}: period {made[grade]['CORE_PERIOD_NS']} against the limits' {clock['period_ns']}")
                    failed = 1
                if float(made[grade]["CORE_SETUP_UNCERTAINTY_NS"]) != float(clock["uncertainty_ns"][1]):
                    print(f"FAIL {path}: setup uncertainty {made[grade]['CORE_SETUP_UNCERTAINTY_NS']} against the limits' {clock['uncertainty_ns'][1]}")
                    failed = 1
                if not failed:
                    print(f"ok   {path}: grade {grade}, {len(variables)} vars")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"grade vars: cannot read: {error}", file=sys.stderr)
        return 2
    return failed


if __name__ == "__main__":
    sys.exit(main())
