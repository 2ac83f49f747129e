import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib


def fail(errors):
    for error in errors:
        print(f'manifest: error: {error}')
    sys.exit(f'manifest: FAIL, {len(errors)} errors')


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b''):
            hasher.update(chunk)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'manifest: git {" ".join(arguments)} failed: {result.stderr.strip()}')
    return result.stdout


# the modes of a configuration and of the files that it includes (paths from the project's root), in order
def modes(path, seen=()):
    if path in seen:
        sys.exit(f'manifest: {path} includes itself')
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    found = []
    for included in config.get('include', []):
        found += modes(included, seen + (path,))
    return found + config.get('mode', [])


# the constraint files of a mode, as sign-off reads them
def sdc(arguments):
    found = [mode for mode in modes(arguments.config) if mode.get('name') == arguments.mode]
    if len(found) != 1:
        sys.exit(f'manifest: {len(found)} modes {arguments.mode} in {arguments.config} and its includes, not one')
    print(' '.join(found[0].get('sdc', [])))


# a view that a reader takes for another file is worse than none, so each one's start is checked
def content_errors(name, path, block):
    with open(path, 'rb') as handle:
        head = handle.read(1 << 16)
    checks = {
        '.v': b'module ' + block.encode(),
        '.lef': b'MACRO ' + block.encode(),
        '.lib': b'cell (' + block.encode(),
        '.sdc': b'create_clock',
        '.spef': b'*DESIGN "' + block.encode() + b'"',
        '.upf': b'create_power_domain',
    }
    extension = os.path.splitext(name)[1]
    if extension == '.gds':
        # a stream opens with its HEADER record: length 6, type 0x0002
        return [] if head[:4] == b'\x00\x06\x00\x02' else [f'{name} does not start with a GDSII header']
    expected = checks.get(extension)
    if expected is None:
        return [f'{name}: no content check for this kind of file']
    if expected not in head.replace(b'"' + block.encode() + b'"', block.encode()) and expected not in head:
        return [f'{name} holds no {expected.decode()} in its first 64 KiB']
    return []


def write(arguments):
    errors = []
    report = None
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        errors.append(f'sign-off report {arguments.report} unreadable: {error}')
    inputs = {os.path.normpath(path): digest for path, digest in (report or {}).get('inputs', {}).items()}

    # every file that sign-off read must be in the tree as it was read, and the database, the layout and the
    # constraint files must be among them
    required = [arguments.database] + arguments.signed
    checked = {}
    for path in dict.fromkeys(required + sorted(inputs)):
        if not os.path.isfile(path):
            errors.append(f'{path} is missing')
            continue
        checked[path] = sha256(path)
        if report is not None and os.path.normpath(path) not in inputs:
            errors.append(f'the sign-off report names no checksum for {path}')
        elif report is not None and inputs[os.path.normpath(path)] != checked[path]:
            errors.append(f'{path} differs from the file that sign-off read')

    folder = os.path.dirname(arguments.output)
    files = []
    entries = [(name, generator, source) for name, source, generator in arguments.copy]
    entries += [(name, generator, None) for name, generator in arguments.made]
    for name, generator, source in entries:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f'{path} is missing or empty')
            continue
        digest = sha256(path)
        entry = {'file': name, 'generator': generator, 'sha256': digest, 'bytes': os.path.getsize(path)}
        if source is not None:
            entry['source'] = source
            source_digest = checked.get(source) or (sha256(source) if os.path.isfile(source) else None)
            if source_digest != digest:
                errors.append(f'{name} differs from its source {source}')
        errors += content_errors(name, path, arguments.block)
        files.append(entry)
    if errors:
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        fail(errors)

    modified = [line[3:] for line in git('status', '--porcelain', '--untracked-files=all').splitlines()]
    manifest = {
        'block': arguments.block,
        'commit': git('rev-parse', 'HEAD').strip(),
        'modified': modified,
        'database': {'file': arguments.database, 'sha256': checked[arguments.database]},
        'signoff': {
            'report': arguments.report,
            'verdict': report.get('verdict'),
            'release': report.get('release'),
            'not_passed': sorted(name for name, check in report.get('checks', {}).items()
                                 if check.get('status') not in ('pass', 'n/a')),
            'matched': len(checked),
        },
        'files': files,
    }
    partial = f'{arguments.output}.{os.getpid()}'
    with open(partial, 'w') as handle:
        json.dump(manifest, handle, indent=1)
        handle.write('\n')
    os.replace(partial, arguments.output)

    print(f'manifest: {arguments.output}: {len(files)} views of {arguments.block} at commit {manifest["commit"][:12]}'
          + (f', {len(modified)} files modified or untracked in the work tree' if modified else ''))
    for entry in files:
        print(f'manifest: {entry["sha256"][:16]} {entry["bytes"]:>11} {entry["file"]}: {entry["generator"]}')
    print(f'manifest: database {arguments.database} {checked[arguments.database][:16]}; {len(checked)} files as '
          f'sign-off read them; sign-off verdict '
          f'{manifest["signoff"]["verdict"]}' + (f', not passed: {", ".join(manifest["signoff"]["not_passed"])}'
                                                 if manifest['signoff']['not_passed'] else ''))


def check(arguments):
    try:
        with open(arguments.manifest) as handle:
            manifest = json.load(handle)
        files = manifest['files']
    except (OSError, ValueError, KeyError) as error:
        fail([f'{arguments.manifest} unreadable: {error}'])
    if not files:
        fail([f'{arguments.manifest} lists no file'])
    folder = os.path.dirname(arguments.manifest)
    errors = []
    for entry in files:
        path = os.path.join(folder, entry['file'])
        if not os.path.isfile(path):
            errors.append(f'{path} is missing')
        elif sha256(path) != entry['sha256']:
            errors.append(f'{path} does not match its checksum')
    if errors:
        fail(errors)
    print(f'manifest: PASS, {len(files)} files of {arguments.manifest} match their checksums')


def main():
    parser = argparse.ArgumentParser(description='hand-off views: manifest and constraint lists')
    commands = parser.add_subparsers(dest='command', required=True)
    modes = commands.add_parser('sdc')
    modes.add_argument('config')
    modes.add_argument('mode')
    writer = commands.add_parser('write')
    writer.add_argument('output')
    writer.add_argument('--block', required=True)
    writer.add_argument('--database', required=True)
    writer.add_argument('--report', required=True)
    writer.add_argument('--copy', nargs=3, action='append', default=[], metavar=('NAME', 'SOURCE', 'GENERATOR'))
    writer.add_argument('--made', nargs=2, action='append', default=[], metavar=('NAME', 'GENERATOR'))
    writer.add_argument('--signed', action='append', default=[], help='a source that sign-off must have read')
    checker = commands.add_parser('check')
    checker.add_argument('manifest')
    arguments = parser.parse_args()
    {'sdc': sdc, 'write': write, 'check': check}[arguments.command](arguments)


if __name__ == '__main__':
    main()
