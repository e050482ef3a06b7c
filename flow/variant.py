"""Layout parameters of vru from flow/variants.toml: python3 variant.py LAYOUT KEY prints one for make."""

import math
import os
import sys
import tomllib

# VRU_VARIANTS names another file, for the floorplan check's fault run
VARIANTS = os.environ.get("VRU_VARIANTS", os.path.join(os.path.dirname(os.path.abspath(__file__)), "variants.toml"))

# macro heights that the channels run along: the lookup row and the hold pair
CHANNEL_HEIGHTS_UM = {"key": 84.0, "state": 84.0, "bitmap": 84.0, "hold": 42.0}


def layout_name():
    return os.environ.get("VRU_LAYOUT", "base")


def load(name=None):
    name = name or layout_name()
    with open(VARIANTS, "rb") as source:
        variants = tomllib.load(source)
    if name not in variants:
        sys.exit(f"variant.py: no layout {name} in {VARIANTS}")
    return variants[name]


def channel_um(params, channel, halo_um):
    """A channel's width: fixed, or its cells at the stated density between the halos, rounded up
    to 0.1 um."""
    if f"channel_{channel}" in params:
        return params[f"channel_{channel}"]
    rows_um = params[f"channel_cells_{channel}"] / (params["channel_density"] * CHANNEL_HEIGHTS_UM[channel])
    return math.ceil(10.0 * (rows_um + 2.0 * halo_um) - 1e-6) / 10.0


def main(name, key):
    params = load(name)
    value = params[key]
    if isinstance(value, list):
        print(" ".join(item if isinstance(item, str) else f"{item:g}" for item in value))
    else:
        print(value)


if __name__ == "__main__":
    main(*sys.argv[1:3])
