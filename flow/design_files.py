# ============================================================================
# design_files.py -- source files of a design JSON, patterns expanded
# ============================================================================

import glob
import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    files = []
    for pattern in design["files"]:
        for name in sorted(glob.glob(pattern)) or [pattern]:
            if name not in files:
                files.append(name)
    print(" ".join(files))


if __name__ == "__main__":
    main()
