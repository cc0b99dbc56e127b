#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# functional_patch_tag.py  Cone patch with release-tagged cell names
# ------------------------------------------------------------------------------
"""Cone patch of functional_patch.py, with a tag in the names of new cells."""

import sys

import functional_patch


# A later ECO starts from a layout that holds the copied cells of an earlier
# one (eco_aligner_360 driving eco_aligner_360_Y, say). A new copy of the same
# name would take over that net and close loops, so the unit part of every
# new name carries the tag (eco_r13_aligner_360).
def main():
    if len(sys.argv) < 3 or sys.argv[1] != '--tag':
        raise SystemExit('usage: functional_patch_tag.py --tag TAG [functional_patch.py options]')
    tag = sys.argv[2]
    del sys.argv[1:3]
    unit_of = functional_patch.unit_of
    functional_patch.unit_of = lambda instance: f'{tag}_{unit_of(instance)}'
    return functional_patch.main()


if __name__ == '__main__':
    sys.exit(main())
