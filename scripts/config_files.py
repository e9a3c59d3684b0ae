#!/usr/bin/env python3
"""Prints what the Makefile reads from a sign-off configuration and the files
that it includes: the folder of its final DEF, its design description and its
func mode's core period."""
import sys
import tomllib


def load(path):
    config = tomllib.load(open(path, "rb"))
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load(name).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


config = load(sys.argv[1])
modes = {mode["name"]: mode for mode in config.get("mode", [])}
period = modes.get("func", {}).get("vars", {}).get("CORE_PERIOD_NS", "")
print(config["files"]["def"].rsplit("/", 1)[0], config["design"], period)
