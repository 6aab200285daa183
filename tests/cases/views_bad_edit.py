#!/usr/bin/env python3
"""Damaged copy of the hand-off views and of sign-off's timing, for views-check-selftest."""

import re
import sys
from pathlib import Path


def main():
    views, signoff, out = (Path(argument).resolve() for argument in sys.argv[1:4])
    copy = out / "views"
    copy.mkdir(parents=True)
    for view in sorted(views.iterdir()):
        if view.is_file():
            (copy / view.name).symlink_to(view)

    # Slow model cut off halfway
    model = (views / "rpe_top_slow.lib").read_text()
    (copy / "rpe_top_slow.lib").unlink()
    (copy / "rpe_top_slow.lib").write_text(model[:len(model) // 2])

    # Fast parasitics empty
    (copy / "rpe_top_fast.spef").unlink()
    (copy / "rpe_top_fast.spef").write_text("")

    # Abstract without the M8 straps among the supply pins
    abstract = (views / "rpe_top.lef").read_text()
    stripped, count = re.subn(r"(  PIN (?:VDD|VSS)\n(?:(?!  END ).*\n)*?)      LAYER M8 ;\n(?:        RECT .*\n)+",
                              r"\1", abstract)
    if count != 2:
        sys.exit(f"views_bad_edit: found M8 shapes on {count} supply pins, not 2")
    (copy / "rpe_top.lef").unlink()
    (copy / "rpe_top.lef").write_text(stripped)

    # Supply netlist in place of the plain one
    (copy / "rpe_top.v").unlink()
    (copy / "rpe_top.v").symlink_to(views / "rpe_top_pg.v")

    # Sign-off timing with the slow corner only
    slow = signoff / "timing" / "func" / "SS"
    if not slow.is_dir():
        sys.exit(f"views_bad_edit: {slow} is missing")
    (out / "signoff" / "timing" / "func" / "SS").mkdir(parents=True)
    for report in sorted(slow.iterdir()):
        (out / "signoff" / "timing" / "func" / "SS" / report.name).symlink_to(report)


if __name__ == "__main__":
    main()
