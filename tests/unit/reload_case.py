"""Write the jbr_link pins of a commit that moves the release pointer, from the link model."""

import argparse
import sys

from model.harness import Scenario, run
from model.link import STATUS_FIELDS
from model.params import ParamSet

# The commit's cfg_load comes three cycles before the LEMC boundary 6 + 32 * 12, with lane 0's
# block 0 on the west pins at that boundary, so that it is in W0 in the cycle in which the
# pointer is reloaded. Lane 1 follows four cycles later. At phases 0 and 4, R = 16 is good and
# the link runs ILAS and DATA before the commit.
BOUNDARY = 6 + 32 * 12
COMMIT = BOUNDARY - 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("offset", type=int, help="R of the committed set")
    parser.add_argument("path")
    args = parser.parse_args()

    scenario = Scenario(params=ParamSet(), cycles=700, arrival=(0, 4), sync_low=((0, 10),), seed=21,
                        commit=(COMMIT, ParamSet(offset=args.offset)))
    result = run(scenario)
    lines = [f"# commit of R = {args.offset} with cfg_load in {COMMIT}, LEMC boundary in {BOUNDARY}",
             "# cycle cfg_load cfg_offset lemc_start lmfc_start sync_n rxc_l0_block rxc_l1_block txb_l0_data "
             "txb_l1_data txb_l2_data txb_l3_data sts_" + " sts_".join(STATUS_FIELDS) + " sts_tx_state"]
    for cycle, (pins, out) in enumerate(zip(result.pins_in, result.pins_out)):
        status = " ".join(f"{int(getattr(out, name)[1])}{int(getattr(out, name)[0])}" for name in STATUS_FIELDS)
        lines.append(f"{cycle:04d} {pins.cfg_load} {pins.params.offset} {pins.lemc_start} {pins.lmfc_start} "
                     f"{pins.sync_n} {pins.rxc[0]:017x} {pins.rxc[1]:017x} "
                     + " ".join(f"{word:010x}" for word in out.txb) + f" {status} {out.tx_state}")
    with open(args.path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
